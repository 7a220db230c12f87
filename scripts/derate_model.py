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
                path = only_path(port, f"max_{edge}")
                if path is None:
                    raise ValueError(f"no max {edge} path to {name}")
                values[(name, "rising_edge", f"cell_{edge}")] = picoseconds(path["data_arrival_time"])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="the model as write_timing_model wrote it")
    parser.add_argument("--derated", required=True)
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    derated = arc_values(json.load(open(arguments.derated)))
    nominal = arc_values(json.load(open(arguments.nominal)))
    if derated.keys() != nominal.keys():
        sys.exit("derate_model: derated and nominal timing name different arcs")
    deltas = {key: derated[key] - nominal[key] for key in derated}

    # DERATES
    # write_timing_model leaves set_timing_derate out, so each arc gets the
    # difference that the derates make to the macro's own worst path.
    lines = open(arguments.raw).read().split("\n")
    pin = arc = table = None
    moved = set()
    for index, line in enumerate(lines):
        if match := re.match(r'\s*(?:pg_)?pin\("([^"]+)"\)', line):
            pin, arc, table = match.group(1), None, None
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            arc = match.group(1)
        elif match := re.match(r"\s*(\w+)\((?:\w+)\)\s*\{", line):
            table = match.group(1)
        elif (match := re.match(r'(\s*values\(")([^"]*)("\).*)', line)) and (pin, arc, table) in deltas:
            delta = deltas[(pin, arc, table)]
            shifted = ",".join(f"{float(value) + delta:.5f}" for value in match.group(2).split(","))
            lines[index] = match.group(1) + shifted + match.group(3)
            moved.add((pin, arc, table))
    if moved != deltas.keys():
        missing = sorted(deltas.keys() - moved)
        sys.exit(f"derate_model: {len(missing)} arcs not in the written model, first {missing[:3]}")
    text = "\n".join(lines)

    # SUPPLIES
    # Supplies are written as plain inputs. They become pg_pins, so the model
    # reads against the netlist with supply pins.
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)\s*;", text)
    if not voltage:
        sys.exit("derate_model: no nom_voltage")
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        text, count = re.subn(rf'pin\("{name}"\) \{{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}',
                              f'pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : {name};\n    }}', text)
        if count != 1:
            sys.exit(f"derate_model: {count} {name} pins")
    text = re.sub(r"(nom_voltage\s*:\s*[0-9.]+\s*;)",
                  rf"\1\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);", text, count=1)

    # The area attribute is written without its semicolon.
    text = re.sub(r"(\barea\s*:\s*[0-9.]+)[ \t]*\n", r"\1;\n", text, count=1)

    with open(arguments.out, "w") as output:
        output.write(open(arguments.header).read() + text)
    largest = max(deltas.items(), key=lambda item: abs(item[1]))
    print(f"derate_model: {len(deltas)} arcs moved by the derates, largest {largest[1]:+.1f} ps on {' '.join(largest[0])}")


if __name__ == "__main__":
    main()
