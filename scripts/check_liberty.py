#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOLERANCE_PS = 10.0
CORNERS = ("ss", "tt", "ff")


# LIBERTY READER
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(stream) and stream[position] == "\n":
            position += 1

    def expect(token):
        nonlocal position
        skip_lines()
        if position >= len(stream) or stream[position] != token:
            found = stream[position] if position < len(stream) else "end of file"
            raise ValueError(f"Liberty: expected '{token}', found '{found}' at token {position}")
        position += 1

    def group_body(group):
        nonlocal position
        while True:
            skip_lines()
            if position >= len(stream):
                raise ValueError(f"Liberty: group {group.kind} is not closed")
            if stream[position] == "}":
                position += 1
                return
            name = stream[position]
            position += 1
            skip_lines()
            if stream[position] == ":":
                position += 1
                value = []
                while position < len(stream) and stream[position] not in (";", "\n", "}"):
                    value.append(stream[position])
                    position += 1
                if position < len(stream) and stream[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif stream[position] == "(":
                position += 1
                args = []
                while stream[position] != ")":
                    if stream[position] not in (",", "\n"):
                        args.append(stream[position])
                    position += 1
                position += 1
                skip_lines()
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ValueError(f"Liberty: unexpected '{stream[position]}' after '{name}'")

    skip_lines()
    kind = stream[position]
    position += 1
    expect("(")
    args = []
    while stream[position] != ")":
        if stream[position] != ",":
            args.append(stream[position])
        position += 1
    position += 1
    expect("{")
    library = Group(kind, args)
    group_body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_value(table, load):
    """A scalar, or a one-dimensional table read at the load, as OpenSTA does."""
    values = numbers(" ".join(table.complex["values"][0]))
    if "index_1" not in table.complex:
        if len(values) != 1:
            raise ValueError(f"{table.kind}: no index for {len(values)} values")
        return values[0]
    if "index_2" in table.complex:
        raise ValueError(f"{table.kind}: two-dimensional tables are not read")
    index = numbers(" ".join(table.complex["index_1"][0]))
    if len(index) != len(values) or len(index) < 2:
        raise ValueError(f"{table.kind}: {len(index)} indices against {len(values)} values")
    right = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    left = right - 1
    share = (load - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


def model_pins(library):
    cells = [cell for cell in library.children("cell") if cell.args == ["rdoq"]]
    if len(cells) != 1:
        raise ValueError(f"Liberty: {len(cells)} cells named rdoq")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.args[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.args[0]] = pin
    return pins


def timing(pin, kind):
    found = [group for group in pin.children("timing") if group.attributes.get("timing_type") == kind]
    return found[0] if len(found) == 1 else None


# MUTATION
def mutate(path, target, change):
    """A copy of the model with one arc moved, so that the check is seen to fail."""
    pin, arc, edge, delta = change
    text = open(path).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"mutate: no pin {pin} in {path}")
    timing_at = text.find(f"timing_type : {arc};", start)
    table = {"setup_rising": "constraint", "hold_rising": "constraint"}.get(arc, "")
    name = f"{edge}_{table}" if table else f"cell_{edge}"
    table_at = text.find(name, timing_at)
    values = re.compile(r'values\("([^"]*)"\)').search(text, table_at)
    if timing_at < 0 or table_at < 0 or values is None:
        raise ValueError(f"mutate: no {arc} {name} on {pin} in {path}")
    moved = ", ".join(f"{value + delta:.5f}" for value in numbers(values.group(1)))
    with open(target, "w") as output:
        output.write(text[: values.start(1)] + moved + text[values.end(1):])
    print(f"check_liberty: {target} is {path} with {pin} {arc} {name} moved by {delta:+.1f} ps")


# MACRO SIDE
def macro_timing(arguments, corner, out_dir):
    report = os.path.join(out_dir, f"macro_{corner}.json")
    log = os.path.join(out_dir, f"macro_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CORNER=corner.upper(), ODB=arguments.odb, SPEF=arguments.spef,
                       MODEL_SDC=arguments.sdc, OUT=report)
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/check_liberty.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(report):
        return None, f"macro timing at {corner} failed (exit {result.returncode}), see {log}"
    try:
        return json.load(open(report)), None
    except json.JSONDecodeError as error:
        return None, f"macro timing at {corner}: {report} unreadable: {error}"


def only_path(reports, key):
    checks = reports.get(key, {}).get("checks", [])
    return checks[0] if len(checks) == 1 else None


def picoseconds(seconds):
    return seconds * 1e12


def input_constraint(path, delay):
    """Setup or hold at the port, as the model states it: against the clock at the macro's clk pin."""
    data = picoseconds(path["data_arrival_time"] - path["source_path"][0]["arrival"])
    latency = picoseconds(path["target_clock_path"][-1]["arrival"])
    margin = picoseconds(path["margin"])
    return data - latency + margin if delay == "max" else latency - data + margin


# COMPARISON
# The model for max delays is compared with the macro's latest path to each
# output, and the one for min delays with its earliest. Every other arc is
# compared in both.
def compare(library, macro, load, output_delay):
    items = []
    pins = model_pins(library)

    def item(name, model, measured):
        if model is None or measured is None:
            items.append((False, name, model, measured, None))
            return
        difference = model - measured
        items.append((abs(difference) <= TOLERANCE_PS, name, model, measured, difference))

    clock = pins.get("clk")
    for delay in ("min", "max"):
        arc = timing(clock, f"{delay}_clock_tree_path") if clock else None
        for edge in ("rise", "fall"):
            model = table_value(arc.children(f"cell_{edge}")[0], load) if arc and arc.children(f"cell_{edge}") else None
            measured = macro["insertion"].get(f"{delay}_{edge}")
            item(f"clk {delay} insertion {edge}", model, measured)
    if clock is None or float(clock.attributes.get("capacitance", 0)) <= 0:
        items.append((False, "clk capacitance", None, None, None))

    for name, port in sorted(macro["ports"].items()):
        pin = pins.get(name)
        if pin is None:
            items.append((False, f"{name} not in the model", None, None, None))
            continue
        if pin.attributes.get("direction") != port["direction"]:
            items.append((False, f"{name} direction {pin.attributes.get('direction')}", None, None, None))
        if float(pin.attributes.get("capacitance", 0)) <= 0:
            items.append((False, f"{name} capacitance", None, None, None))
        for edge in ("rise", "fall"):
            if port["direction"] == "input":
                for delay, arc_type in (("max", "setup_rising"), ("min", "hold_rising")):
                    arc = timing(pin, arc_type)
                    tables = arc.children(f"{edge}_constraint") if arc else []
                    model = table_value(tables[0], load) if tables else None
                    path = only_path(port, f"{delay}_{edge}")
                    measured = None
                    if path is not None and path.get("type") == "check":
                        measured = input_constraint(path, delay)
                    item(f"{name} {arc_type} {edge}", model, measured)
            else:
                arc = timing(pin, "rising_edge")
                tables = arc.children(f"cell_{edge}") if arc else []
                model = table_value(tables[0], load) if tables else None
                path = only_path(port, f"{output_delay}_{edge}")
                measured = picoseconds(path["data_arrival_time"]) if path else None
                label = "latest" if output_delay == "max" else "earliest"
                item(f"{name} clock-to-output {edge}, {label}", model, measured)
    extra = sorted(set(pins) - set(macro["ports"]) - {"clk"})
    for name in extra:
        items.append((False, f"{name} in the model but not a port of the macro", None, None, None))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints the models were written with")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--mutate", help="model:pin:arc:edge:ps (model ss or ss_early, say), checks an altered copy of that model alone")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for path in (arguments.odb, arguments.spef, arguments.sdc):
        if not os.path.isfile(path):
            sys.exit(f"check_liberty: {path} is missing\nLIBERTY CHECK FAILED")

    loads = re.findall(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", open(arguments.sdc).read(), re.M)
    if len(loads) != 1:
        sys.exit(f"check_liberty: {len(loads)} set_load lines for all outputs in {arguments.sdc}\nLIBERTY CHECK FAILED")
    load = float(loads[0])

    # MODELS
    # name -> (corner, output paths compared, file). A mutation checks one
    # altered model alone.
    corners = arguments.corners.split(",")
    models = {}
    for corner in corners:
        models[corner] = (corner, "max", os.path.join(arguments.lib_dir, f"rdoq_{corner}.lib"))
        models[f"{corner}_early"] = (corner, "min", os.path.join(arguments.lib_dir, f"rdoq_{corner}_early.lib"))
    if arguments.mutate:
        name, pin, arc, edge, delta = arguments.mutate.split(":")
        if name not in models:
            sys.exit(f"check_liberty: no model {name}; models are {', '.join(models)}\nLIBERTY CHECK FAILED")
        corner, output_delay, path = models[name]
        corners = [corner]
        target = os.path.join(arguments.out, f"rdoq_{name}_mutated.lib")
        mutate(path, target, (pin, arc, edge, float(delta)))
        models = {name: (corner, output_delay, target)}

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        runs = {corner: pool.submit(macro_timing, arguments, corner, arguments.out) for corner in corners}

    failures = 0
    lines = [f"Liberty models against the routed macro {arguments.odb}, {arguments.spef}",
             f"tolerance {TOLERANCE_PS:.0f} ps, output load {load:g} fF from {arguments.sdc}"]
    for name, (corner, output_delay, path) in models.items():
        macro, error = runs[corner].result()
        if error:
            lines.append(f"FAIL  {name}: {error}")
            failures += 1
            continue
        reader = subprocess.run(["sta", "-no_init", "-exit"], capture_output=True, text=True,
                                input=f"read_liberty {path}\nputs \"model cells [llength [get_lib_cells */rdoq]]\"\n")
        complaints = [line for line in (reader.stdout + reader.stderr).splitlines() if re.match(r"(Error|Warning)", line)]
        if reader.returncode != 0 or complaints or "model cells 1" not in reader.stdout:
            lines.append(f"FAIL  {name}: OpenSTA does not read {path} cleanly: {complaints[:3]}")
            failures += 1
        try:
            library = parse_liberty(open(path).read())
            items = compare(library, macro, load, output_delay)
        except (OSError, ValueError, KeyError, IndexError) as error:
            lines.append(f"FAIL  {name}: {path}: {error}")
            failures += 1
            continue
        bad = [entry for entry in items if not entry[0]]
        failures += len(bad)
        measured = [entry for entry in items if entry[4] is not None]
        worst = max(measured, key=lambda entry: abs(entry[4]), default=None)
        outputs = [entry for entry in measured if "clock-to-output" in entry[1]]
        worst_output = max(outputs, key=lambda entry: abs(entry[4]), default=None)
        lines.append(f"{name}: {len(items)} items from {path}, {macro['sinks']} clock sinks, {len(bad)} failed")
        if worst:
            lines.append(f"  largest difference {worst[4]:+.1f} ps: {worst[1]} (model {worst[2]:.1f}, macro {worst[3]:.1f})")
        if worst_output:
            lines.append(f"  largest clock-to-output difference {worst_output[4]:+.1f} ps: {worst_output[1]} "
                         f"(model {worst_output[2]:.1f}, macro {worst_output[3]:.1f})")
        for label in ("clk min insertion rise", "clk max insertion rise", "clk min insertion fall", "clk max insertion fall"):
            for entry in items:
                if entry[1] == label and entry[4] is not None:
                    lines.append(f"  {label}: model {entry[2]:.1f} ps, macro {entry[3]:.1f} ps")
        for entry in bad:
            if entry[4] is None:
                lines.append(f"FAIL  {name} {entry[1]}: model {entry[2]}, macro {entry[3]}")
            else:
                lines.append(f"FAIL  {name} {entry[1]}: model {entry[2]:.1f} ps, macro {entry[3]:.1f} ps, "
                             f"{entry[4]:+.1f} ps")
        with open(os.path.join(arguments.out, f"items_{name}.txt"), "w") as output:
            for entry in items:
                model = "-" if entry[2] is None else f"{entry[2]:.2f}"
                measured_value = "-" if entry[3] is None else f"{entry[3]:.2f}"
                output.write(f"{'PASS' if entry[0] else 'FAIL'}  {entry[1]}  {model}  {measured_value}\n")

    lines.append(f"LIBERTY CHECK FAILED: {failures} items" if failures else "LIBERTY CHECK PASSED")
    report = "\n".join(lines)
    print(report)
    with open(os.path.join(arguments.out, "check_liberty.rpt"), "w") as output:
        output.write(report + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
