#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_cells import write_cells
from clock_tree import TreeError, find_tree

ROOT = Path(__file__).resolve().parent.parent
SAIF_SCOPE = "rdoq_power_tb/bench/dut"
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
DUMP_START_NS = 0.25
EDGE_OFFSET_NS = 0.25
SAIF_NET = re.compile(r"^(\s*\(.+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


class CheckError(Exception):
    pass


def build(args, netlist, out):
    """Verilate the bench around the netlist, unless the same sources were built before."""
    cells = write_cells(out / "cells", own_sequential=True)
    sources = [*cells, *sorted(str(path) for path in (ROOT / "sim").glob("*.sv")), str(netlist),
               str(ROOT / "tb" / "rdoq_tb.sv"), str(ROOT / "tb" / "rdoq_power_tb.sv")]
    # Verilator 5.046 stops in V3Localize ("AstVarRef not under function") on
    # the placed netlist and every later one, with or without the clock tree,
    # whenever SAIF tracing is on. Turning off its gate optimisation avoids
    # the fault, at about ten times the simulation time.
    options = ["--binary", "--timing", "--trace-saif", "--trace-underscore", "-fno-gate", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "rdoq_power_tb"]
    command = ["verilator", *options, "-j", str(args.jobs), "--Mdir", str(out / "obj"), *sources]
    digest = hashlib.sha256(" ".join(options).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = out / "obj" / "sources.sha256"
    program = out / "obj" / "Vrdoq_power_tb"
    if program.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"idle_power: simulator up to date in {out / 'obj'}")
        return program

    print("idle_power: building the gate-level simulator")
    start = time.monotonic()
    stamp.unlink(missing_ok=True)
    with open(out / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode or not program.is_file():
        raise CheckError(f"verilator stopped, see {out / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"idle_power: built in {time.monotonic() - start:.0f} s")
    return program


def simulate(program, plusargs, log_path, timeout):
    try:
        run = subprocess.run([str(program), "+verilator+seed+1", "+test=workload", "+period_ns=1.0", *plusargs],
                             cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text, status = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired:
        text, status = f"timed out after {timeout} s\n", -1
    Path(log_path).write_text(text)
    return text, status


def read_saif(path):
    lines = Path(path).read_text().splitlines()
    duration = [line for line in lines if line.startswith("(DURATION ")]
    if "(TIMESCALE 1ps)" not in lines or len(duration) != 1:
        raise CheckError(f"{path} has no 1 ps timescale or no single duration")
    return lines, int(duration[0].split()[1].rstrip(")"))


def window_saif(early, late, target):
    """Write the activity between the ends of two dumps that start together.

    Verilator's SAIF counts time from zero and counts the value at the start of
    the dump as a toggle, so neither dump is a window by itself. Both start at
    the same moment of the same run, so the difference of their counts is
    exactly the activity between their two ends.
    """
    early_lines, early_end = read_saif(early)
    late_lines, late_end = read_saif(late)
    if len(early_lines) != len(late_lines) or late_end <= early_end:
        raise CheckError(f"{early} and {late} do not cover the same nets, or end in the wrong order")
    length = late_end - early_end
    nets = 0
    lines = []
    for before, after in zip(early_lines, late_lines):
        if after.startswith("(DURATION "):
            lines.append(f"(DURATION {length})")
            continue
        net_after = SAIF_NET.match(after)
        if not net_after:
            if before != after:
                raise CheckError(f"{early} and {late} differ in line '{after.strip()}'")
            lines.append(after)
            continue
        net_before = SAIF_NET.match(before)
        if not net_before or net_before.group(1) != net_after.group(1):
            raise CheckError(f"{early} and {late} differ at net '{after.strip()}'")
        high = int(net_after.group(3)) - int(net_before.group(3))
        toggles = int(net_after.group(4)) - int(net_before.group(4))
        if not 0 <= high <= length or toggles < 0:
            raise CheckError(f"negative or excess activity at net '{after.strip()}'")
        lines.append(f"{net_after.group(1)}(T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))")
        nets += 1
    if nets == 0:
        raise CheckError(f"{late} holds no nets")
    Path(target).write_text("\n".join(lines) + "\n")
    return nets, length


def activity(args, netlist, out):
    program = build(args, netlist, out)

    # WORKLOAD
    start = time.monotonic()
    text, status = simulate(program, [], out / "workload.log", args.timeout)
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if status or verdicts != ["BENCH PASS"]:
        raise CheckError(f"the gate-level workload run failed, see {out / 'workload.log'}")
    for name in ("trial_coef_per_cycle", *WINDOWS["load"], *WINDOWS["idle"]):
        if name not in figures:
            raise CheckError(f"the workload run printed no FIGURE {name}")
        print(f"idle_power: FIGURE {name} {figures[name]}")
    print(f"idle_power: gate-level workload run passed in {time.monotonic() - start:.0f} s")

    # DUMPS
    # Every dump starts at the same moment and ends a quarter period before a
    # window edge, away from clock edges and input changes, so no event falls on
    # a dump's end.
    ends = {name: float(figures[name]) - EDGE_OFFSET_NS for window in WINDOWS.values() for name in window}
    for name, end in ends.items():
        if end <= DUMP_START_NS:
            raise CheckError(f"FIGURE {name} is too early for a dump")

    def dump(name):
        saif = out / f"{name}.saif"
        saif.unlink(missing_ok=True)
        text, status = simulate(program, [f"+dump={saif}", f"+from_ns={DUMP_START_NS}", f"+to_ns={ends[name]:.3f}"],
                                out / f"{name}.log", args.timeout)
        if status or not re.search(r"^DUMP \S+ from", text, re.M) or not saif.is_file():
            raise CheckError(f"the dump to {name} failed, see {out / (name + '.log')}")
        return saif

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        dumps = dict(zip(ends, pool.map(dump, ends)))
    print(f"idle_power: four dumps in {time.monotonic() - start:.0f} s")

    saifs = {}
    for window, (first, last) in WINDOWS.items():
        saifs[window] = out / f"{window}.saif"
        nets, length = window_saif(dumps[first], dumps[last], saifs[window])
        if abs(length - 1000 * (ends[last] - ends[first])) > 1:
            raise CheckError(f"the {window} window is {length} ps long, not as its FIGURE lines give")
        print(f"idle_power: {window} window {length / 1000:.3f} ns, {nets} nets in {saifs[window]}")
    return saifs


def annotation(text, window):
    match = re.search(rf"^ANNOTATION {window}\n(.*?)^ANNOTATION end$", text, re.M | re.S)
    if not match:
        raise CheckError(f"no activity annotation report for the {window} window")
    counts = dict((origin, int(count)) for origin, count in re.findall(r"^(\w+)\s+(\d+)$", match.group(1), re.M))
    if "saif" not in counts or "unannotated" not in counts:
        raise CheckError(f"unreadable activity annotation report for the {window} window")
    return counts


def breakdown(text, window, total):
    groups = re.findall(rf"^GROUP {window} (\w+) cells (\d+) internal (\S+) switching (\S+) leakage (\S+) total (\S+)$",
                        text, re.M)
    if len(groups) != 5:
        raise CheckError(f"no power by cell group for the {window} window")
    if abs(sum(float(group[5]) for group in groups) - total) > 1e-3 * total:
        raise CheckError(f"the cell groups of the {window} window do not add up to its total")
    print(f"idle_power: {window:<5} {'group':<14} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'total':>9} mW")
    for name, cells, *figures in groups:
        values = " ".join(f"{float(value) * 1e3:9.4f}" for value in figures)
        print(f"idle_power: {window:<5} {name:<14} {int(cells):6d} {values}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/pnr/6_final.v")
    parser.add_argument("--spef", default="build/pnr/6_final.spef")
    parser.add_argument("--no-parasitics", action="store_true", help="development only: read no SPEF")
    parser.add_argument("--ideal-clock", action="store_true", help="for a netlist without a clock tree")
    parser.add_argument("--out", default="build/gsim/power")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, default=0.15, help="largest idle to load ratio")
    parser.add_argument("--unannotated", type=float, default=0.001, help="largest share of pins without activity")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    parser.add_argument("--load-saif", help="activity of the load window, instead of simulating")
    parser.add_argument("--idle-saif", help="activity of the idle window, instead of simulating")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    spef = "" if args.no_parasitics else str(Path(args.spef).resolve())
    try:
        # INPUTS
        if not netlist.is_file():
            raise CheckError(f"no netlist {args.netlist}")
        if spef and not Path(spef).is_file():
            raise CheckError(f"no SPEF {args.spef}")
        if bool(args.load_saif) != bool(args.idle_saif):
            raise CheckError("--load-saif and --idle-saif go together")
        if args.no_parasitics:
            print("idle_power: no parasitics read, figures are for development only")

        # CLOCK TREE
        buffers, tree = find_tree(netlist.read_text())
        if args.ideal_clock and buffers:
            raise CheckError(f"--ideal-clock, but the netlist has {len(buffers)} clock tree buffers")
        if not args.ideal_clock and not buffers:
            raise CheckError("the netlist has no clock tree buffers, and --ideal-clock is not given")
        tree_list = out / "tree_buffers.txt"
        tree_list.write_text("".join(name.lstrip("\\") + "\n" for name in sorted(buffers)))
        print(f"idle_power: {len(buffers)} clock tree buffers under {len(set(tree.values()))} roots")

        # ACTIVITY
        if args.load_saif:
            saifs = {"load": Path(args.load_saif).resolve(), "idle": Path(args.idle_saif).resolve()}
            for window, path in saifs.items():
                if not path.is_file():
                    raise CheckError(f"no {window} activity file {path}")
            print(f"idle_power: activity from {saifs['load']} and {saifs['idle']}")
        else:
            saifs = activity(args, netlist, out)

        # POWER
        environment = dict(os.environ, NETLIST=str(netlist), SPEF=spef, IDEAL_CLOCK=str(int(args.ideal_clock)),
                           LOAD_SAIF=str(saifs["load"]), IDLE_SAIF=str(saifs["idle"]), SAIF_SCOPE=SAIF_SCOPE,
                           TREE_BUFFERS=str(tree_list))
        start = time.monotonic()
        try:
            run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(min(args.jobs, 4)),
                                  str(ROOT / "scripts" / "idle_power.tcl")],
                                 cwd=ROOT, env=environment, capture_output=True, text=True, timeout=args.timeout)
            text, status = run.stdout + run.stderr, run.returncode
        except subprocess.TimeoutExpired:
            text, status = f"timed out after {args.timeout} s\n", -1
        (out / "power.log").write_text(text)
        errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
        if status or errors:
            raise CheckError(f"openroad stopped ({errors[0] if errors else f'status {status}'}), see {out / 'power.log'}")
        print(f"idle_power: power analysis in {time.monotonic() - start:.0f} s")

        srams = re.findall(r"^POWER srams (\d+)$", text, re.M)
        if srams != ["6"]:
            raise CheckError(f"expected six SRAM instances, found {srams[0] if srams else 'none'}")
        if re.findall(r"^POWER tree_buffers (\d+)$", text, re.M) != [str(len(buffers))]:
            raise CheckError(f"openroad did not find the {len(buffers)} clock tree buffers")

        power = {}
        for window in WINDOWS:
            counts = annotation(text, window)
            pins = sum(counts.values())
            share = counts["unannotated"] / max(pins, 1)
            print(f"idle_power: {window} activity on {counts['saif']} pins from SAIF, "
                  f"{counts['unannotated']} pins without activity ({share:.3%})")
            if counts["saif"] == 0 or share > args.unannotated:
                raise CheckError(f"too few pins carry activity in the {window} window")

            found = re.findall(rf"^POWER {window} total (\S+) macro (\S+) sram (\S+)$", text, re.M)
            if len(found) != 1:
                raise CheckError(f"no power figures for the {window} window")
            total, macro, sram = (float(value) for value in found[0])
            if abs(macro - sram) > 1e-3 * max(macro, 1e-12):
                raise CheckError(f"macro power {macro:.4e} W is not the SRAMs' {sram:.4e} W")
            power[window] = total - sram
            print(f"idle_power: {window} total {total * 1e3:.3f} mW, SRAMs {sram * 1e3:.3f} mW, "
                  f"standard cells {power[window] * 1e3:.3f} mW")
            breakdown(text, window, total)
    except (CheckError, TreeError, FileNotFoundError) as error:
        print(f"idle_power: FAIL, {error}")
        return 1

    # RATIO
    if power["load"] <= 0:
        print("idle_power: FAIL, no standard-cell power under load")
        return 1
    ratio = power["idle"] / power["load"]
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"idle_power: {verdict}, idle {power['idle'] * 1e3:.3f} mW against load {power['load'] * 1e3:.3f} mW, "
          f"ratio {ratio:.1%} (limit {args.limit:.0%})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
