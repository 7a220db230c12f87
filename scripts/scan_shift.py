#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_cells import write_cells

CHAINS = 8
MIN_WINDOW = 256                 # bits compared at the longest delay searched
CELL = re.compile(r"^ ([A-Za-z]\w*) (\\\S+ |\w+ )\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^DFF\w+_ASAP7_75t_(L|R|SL)$")


def read_cells(text):
    for match in CELL.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        yield match.group(1), match.group(2).strip(), pins, match


def break_chain(text, how):
    """Return the netlist with one chain link changed, for the failing run."""
    flops = [(name, pins, match) for master, name, pins, match in read_cells(text) if SCAN_FLOP.match(master)]
    by_si = {pins.get("SI"): match for name, pins, match in flops}
    for name, pins, match in flops:
        if pins.get("SI", "").startswith("scan_in") or pins.get("QN") not in by_si:
            continue
        if how == "cut":
            target, net = match, ""
            print(f"scan_shift: SI of {name} left open")
        else:
            target, net = by_si[pins["QN"]], pins["SI"]
            print(f"scan_shift: {name} taken out of its chain, the next SI now on {net}")
        if net.startswith("\\"):
            net += " "                       # an escaped name ends at white space
        changed = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", target.group(0))
        return text[:target.start()] + changed + text[target.end():]
    return None


def bits(column):
    value = 0
    unknown = 0
    for position, bit in enumerate(column):
        if bit == "1":
            value |= 1 << position
        elif bit != "0":
            unknown |= 1 << position
    return value, unknown


def chain_length(inputs, outputs, cycles):
    """Delay at which scan_out repeats scan_in, inverted for an odd delay."""
    in_value, in_unknown = bits(inputs)
    out_value, out_unknown = bits(outputs)
    if in_unknown:
        return None, "scan_in has unknown bits"
    matches = []
    for delay in range(1, cycles - MIN_WINDOW + 1):
        window = cycles - delay
        mask = (1 << window) - 1
        expected = in_value & mask
        if delay % 2:
            expected ^= mask
        if (out_unknown >> delay) & mask == 0 and (out_value >> delay) & mask == expected:
            matches.append(delay)
    if len(matches) == 1:
        return matches[0], ""
    if matches:
        return None, f"several delays match: {matches[:5]}"

    # reasons for no match
    tail = outputs[cycles // 2:]
    unknown = [position for position, bit in enumerate(outputs) if bit not in "01"]
    if unknown and unknown[-1] >= cycles - MIN_WINDOW:
        return None, f"unknown value on the output up to cycle {unknown[-1]}"
    if len(set(tail)) == 1:
        return None, f"output constant {tail[0]} over the last {len(tail)} cycles"
    return None, f"no delay up to {cycles - MIN_WINDOW} cycles matches"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/pnr/6_final.v")
    parser.add_argument("--out", default="build/gsim/scan")
    parser.add_argument("--balance", type=float, default=0.03, help="largest departure from the mean chain length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--break", dest="break_link", choices=["cut", "skip"],
                        help="cut one chain link, or skip one flop, in a copy of the netlist")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        print(f"scan_shift: FAIL, no netlist {netlist}")
        return 1

    # NETLIST
    text = netlist.read_text()
    if args.break_link:
        text = break_chain(text, args.break_link)
        if text is None:
            print("scan_shift: FAIL, no chain link found to change")
            return 1
        netlist = out / f"rdoq_{args.break_link}.v"
        netlist.write_text(text)
    masters = Counter(master for master, _, _, _ in read_cells(text))
    scan_flops = sum(count for master, count in masters.items() if SCAN_FLOP.match(master))
    plain_flops = sum(count for master, count in masters.items() if PLAIN_FLOP.match(master))
    print(f"scan_shift: netlist {args.netlist}, {sum(masters.values())} cells, {scan_flops} scan flops, "
          f"{plain_flops} flops without scan")
    if scan_flops < CHAINS:
        print("scan_shift: FAIL, the netlist has too few scan flops")
        return 1

    # A chain may be a tenth longer than the mean and still be measured, so an
    # unbalanced chain is reported with its length.
    mean = scan_flops / CHAINS
    cycles = math.ceil(1.1 * mean) + MIN_WINDOW

    # BUILD
    try:
        cells = write_cells(out / "cells")
    except FileNotFoundError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    program = out / "rdoq_scan.vvp"
    sources = [*cells, *sorted(str(path) for path in (root / "sim").glob("*.sv")), str(netlist),
               str(root / "tb" / "rdoq_scan_tb.sv")]
    start = time.monotonic()
    built = subprocess.run(["iverilog", "-g2012", "-s", "rdoq_scan_tb", "-o", str(program), *sources],
                           capture_output=True, text=True)
    (out / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode:
        print(f"scan_shift: FAIL, iverilog stopped, see {out / 'build.log'}")
        return 1

    # SHIFT
    trace = out / "scan_trace.txt"
    trace.unlink(missing_ok=True)
    try:
        run = subprocess.run(["vvp", "-n", str(program), f"+cycles={cycles}", f"+seed={args.seed}", f"+trace={trace}"],
                             capture_output=True, text=True, timeout=args.timeout)
        log = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired:
        log, status = f"timed out after {args.timeout} s\n", -1
    (out / "sim.log").write_text(log)
    seconds = time.monotonic() - start
    if status or f"SCAN shifted {cycles} cycles" not in log:
        print(f"scan_shift: FAIL, the simulation did not finish, see {out / 'sim.log'}")
        return 1

    # TRACE
    lines = trace.read_text().splitlines() if trace.is_file() else []
    rows = [line.split() for line in lines[1:-1]]
    if len(lines) < 2 or lines[-1] != "end" or len(rows) != cycles \
            or any(len(row) != 2 or len(row[0]) != CHAINS or len(row[1]) != CHAINS for row in rows):
        print(f"scan_shift: FAIL, the trace {trace} is incomplete or unreadable")
        return 1

    # CHAINS
    # Bits are printed with chain 0 on the right.
    failures = []
    lengths = []
    for chain in range(CHAINS):
        inputs = "".join(row[0][CHAINS - 1 - chain] for row in rows)
        outputs = "".join(row[1][CHAINS - 1 - chain] for row in rows)
        length, reason = chain_length(inputs, outputs, cycles)
        if length is None:
            print(f"chain {chain}: FAIL, {reason}")
            failures.append(f"chain {chain}")
            continue
        lengths.append(length)
        departure = (length - mean) / mean
        state = "" if abs(departure) <= args.balance else f", outside {args.balance:.0%} of the mean, FAIL"
        if state:
            failures.append(f"chain {chain} length")
        polarity = "inverted" if length % 2 else "not inverted"
        print(f"chain {chain}: {length} flops, {polarity}, {departure:+.2%} from the mean{state}")

    # TOTALS
    total = sum(lengths)
    print(f"scan_shift: {total} flops in chains, {scan_flops} scan flops in the netlist, mean {mean:.1f}, "
          f"{cycles} shift cycles, {seconds:.0f} s")
    if len(lengths) == CHAINS and total != scan_flops:
        failures.append(f"{total} flops in chains against {scan_flops} in the netlist")
    if plain_flops:
        failures.append(f"{plain_flops} flops without scan")
    if failures:
        print(f"scan_shift: FAIL ({'; '.join(failures)})")
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains, {total} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
