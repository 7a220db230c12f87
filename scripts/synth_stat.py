#!/usr/bin/env python3
import argparse
import gzip
import json
import re
from pathlib import Path

SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")
HIDDEN = ("rdoq_choice", "rdoq_clock_gate", "rdoq_reg_copy")


def cell_areas(libraries):
    areas = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.eE+-]+)", text):
            areas.setdefault(match[1], float(match[2]))
    return areas


def read_stat(path):
    text = Path(path).read_text()
    return json.loads(text[text.index("{"):])


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return match[1] if match else None


def is_flop(cell):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", cell) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_json")
    parser.add_argument("libraries")
    parser.add_argument("output")
    parser.add_argument("--top", default="rdoq")
    args = parser.parse_args()

    modules = {name.lstrip("\\"): body for name, body in read_stat(args.stat_json)["modules"].items()}
    libraries = [line for line in Path(args.libraries).read_text().split() if line]
    areas = cell_areas(libraries)

    # local figures
    local, children = {}, {}
    for name, body in modules.items():
        counts = {"cells": 0, "flops": 0, "gates": 0, "slvt": 0, "area": 0.0, "macros": 0}
        children[name] = []
        for cell, number in body["num_cells_by_type"].items():
            if cell in modules:
                children[name] += [cell] * number
            elif cell in SRAMS:
                counts["macros"] += number
            else:
                if cell not in areas:
                    raise SystemExit(f"synth_stat: no area for {cell}")
                counts["cells"] += number
                counts["flops"] += number if is_flop(cell) else 0
                counts["gates"] += number if cell.startswith("ICG") else 0
                counts["slvt"] += number if flavour(cell) == "SL" else 0
                counts["area"] += number * areas[cell]
        local[name] = counts

    # totals by instance
    def total(module):
        figures = dict(local[module])
        for child in children[module]:
            for key, value in total(child).items():
                figures[key] += value
        return figures

    # Leaf instances of one module under one parent share a row.
    rows = []

    def walk(module, depth):
        rows.append((depth, instance(module, args.top), module.split("$")[0], total(module)))
        groups = {}
        for child in children[module]:
            if child.split("$")[0] not in HIDDEN:
                groups.setdefault(child.split("$")[0], []).append(child)
        for base, members in sorted(groups.items(), key=lambda item: instance(item[1][0], args.top)):
            if len(members) > 1 and not any(children[member] for member in members):
                figures = {key: sum(total(member)[key] for member in members) for key in local[module]}
                rows.append((depth + 1, f"{len(members)} instances", base, figures))
            else:
                for member in sorted(members, key=lambda member: instance(member, args.top)):
                    walk(member, depth + 1)

    walk(args.top, 0)
    whole = total(args.top)

    lines = [f"{'instance':<48} {'module':<18} {'cells':>8} {'flops':>7} {'gates':>6} {'slvt':>7} {'area_um2':>10}"]
    for depth, name, base, figures in rows:
        label = "  " * depth + name
        lines.append(f"{label:<48} {base:<18} {figures['cells']:>8} {figures['flops']:>7} {figures['gates']:>6} "
                     f"{figures['slvt']:>7} {figures['area']:>10.1f}")
    share = 100.0 * whole["slvt"] / whole["cells"] if whole["cells"] else 0.0
    lines += ["",
              f"standard cells    {whole['cells']}",
              f"flops             {whole['flops']}",
              f"clock gates       {whole['gates']}",
              f"cell area um2     {whole['area']:.1f}",
              f"SLVT share        {share:.1f}%",
              f"macros            {whole['macros']}"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def instance(module, top):
    if module == top or "$" not in module:
        return module
    path = module.split("$", 1)[1]
    return path[len(top) + 1:] if path.startswith(top + ".") else path


if __name__ == "__main__":
    main()
