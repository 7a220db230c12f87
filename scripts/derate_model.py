#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_liberty import input_constraint, only_path, picoseconds  # noqa: E402


# ARC VALUES OF THE ROUTED MACRO
# (pin, timing type, table) -> ps, as the model states each arc
def arc_values(timing):
    values = {}
    for delay in ("min", "max"):
        for edge in ("rise", "fall"):
            values[("clk", f"{delay}_clock_tree_path", f"cell_{edge}")] = timing["insertion"][f"{delay}_{edge}"]
    for name, port in timing["ports"].items():
        for edge in ("rise", "fall"):
            if port["direction"] == "input":
                for delay, arc in (("max", "setup_rising"), ("min", "hold_rising")):
                    path = only_path(port, f"{delay}_{edge}")
                    if path is None or path.get("type") != "check":
                        raise ValueError(f"no {delay} {edge} check from {name}")
                    values[(name, arc, f"{edge}_constraint")] = input_constraint(path, delay)
            else:
                for delay in ("max", "min"):
                    path = only_path(port, f"{delay}_{edge}")
                    if path is None:
                        raise ValueError(f"no {delay} {edge} path to {name}")
                    values[(name, f"rising_edge_{delay}", f"cell_{edge}")] = picoseconds(path["data_arrival_time"])
    return values


# ARC SHIFTS
# write_timing_model gives each output the latest arrival without derates. The
# late model's arcs move by the derates' share of the latest path, and the
# early model's clock-to-output arcs move on to the earliest derated path. The
# load dependence of the written tables is kept in both.
def shifts(derated, nominal, early):
    moves = {}
    for (pin, arc, table), value in derated.items():
        if arc == "rising_edge_min":
            continue
        if arc == "rising_edge_max":
            reference = derated[(pin, "rising_edge_min", table)] if early else value
            moves[(pin, "rising_edge", table)] = reference - nominal[(pin, arc, table)]
        else:
            moves[(pin, arc, table)] = value - nominal[(pin, arc, table)]
    return moves


def shifted_model(raw, moves):
    lines = raw.split("\n")
    pin = arc = table = None
    moved = set()
    for index, line in enumerate(lines):
        if match := re.match(r'\s*(?:pg_)?pin\("([^"]+)"\)', line):
            pin, arc, table = match.group(1), None, None
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            arc = match.group(1)
        elif match := re.match(r"\s*(\w+)\((?:\w+)\)\s*\{", line):
            table = match.group(1)
        elif (match := re.match(r'(\s*values\(")([^"]*)("\).*)', line)) and (pin, arc, table) in moves:
            delta = moves[(pin, arc, table)]
            shifted = ",".join(f"{float(value) + delta:.5f}" for value in match.group(2).split(","))
            lines[index] = match.group(1) + shifted + match.group(3)
            moved.add((pin, arc, table))
    if moved != moves.keys():
        missing = sorted(moves.keys() - moved)
        sys.exit(f"derate_model: {len(missing)} arcs not in the written model, first {missing[:3]}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="the model as write_timing_model wrote it")
    parser.add_argument("--derated", required=True)
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--early-header", required=True)
    parser.add_argument("--early-out", required=True, help="the same model with the earliest clock-to-output arcs")
    arguments = parser.parse_args()

    derated = arc_values(json.load(open(arguments.derated)))
    nominal = arc_values(json.load(open(arguments.nominal)))
    if derated.keys() != nominal.keys():
        sys.exit("derate_model: derated and nominal timing name different arcs")
    raw = open(arguments.raw).read()
    models = {}
    for name, early in (("late", False), ("early", True)):
        models[name] = (shifted_model(raw, shifts(derated, nominal, early)), early)

    for name, (text, early) in models.items():
        # SUPPLIES
        # Supplies are written as plain inputs. They become pg_pins, so the model
        # reads against the netlist with supply pins.
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)\s*;", text)
        if not voltage:
            sys.exit("derate_model: no nom_voltage")
        for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
            text, count = re.subn(rf'pin\("{supply}"\) \{{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}',
                                  f'pg_pin("{supply}") {{\n      pg_type : {kind};\n      voltage_name : {supply};\n    }}',
                                  text)
            if count != 1:
                sys.exit(f"derate_model: {count} {supply} pins")
        text = re.sub(r"(nom_voltage\s*:\s*[0-9.]+\s*;)",
                      rf"\1\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);", text, count=1)

        # The area attribute is written without its semicolon.
        text = re.sub(r"(\barea\s*:\s*[0-9.]+)[ \t]*\n", r"\1;\n", text, count=1)

        # The early model is a library of its own name, so that both can be read at once.
        if early:
            text, count = re.subn(r"^library\s*\(\s*(\w+)\s*\)", r"library (\1_early)", text, count=1, flags=re.M)
            if count != 1:
                sys.exit("derate_model: no library name")
        header = arguments.early_header if early else arguments.header
        with open(arguments.early_out if early else arguments.out, "w") as output:
            output.write(open(header).read() + text)

    late = shifts(derated, nominal, False)
    largest = max(late.items(), key=lambda item: abs(item[1]))
    print(f"derate_model: {len(late)} arcs moved by the derates, largest {largest[1]:+.1f} ps on {' '.join(largest[0])}")
    early = {key: value for key, value in shifts(derated, nominal, True).items() if key[1] == "rising_edge"}
    earliest = min(early.items(), key=lambda item: item[1])
    print(f"derate_model: {len(early)} early clock-to-output arcs, moved by {earliest[1]:+.1f} ps at most "
          f"on {' '.join(earliest[0])}")

if __name__ == "__main__":
    main()
