# Detailed-route violations drawn over the placed cells, by what they touch.
# Run: klayout -zz -rd def_file=DEF -rd report=DRC_RPT -rd image_file=PNG -r scripts/drc_map.py
import collections
import os
import re
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
    + [platform + "/lef/%s.lef" % sram for sram in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")]
)
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_routing = False
lefdef.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.clear_layers()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# VIOLATIONS
# A violation touches the supply when VDD or VSS is among its sources, a cell
# when an instance is, and SRAM pins when one of the macros is.
violations = []
with open(report) as lines:
    for line in lines:
        if line.startswith("violation type:"):
            violations.append({"type": line.split(":", 1)[1].strip(), "sources": ""})
        elif "srcs:" in line:
            violations[-1]["sources"] = line.split(":", 1)[1]
        elif "bbox" in line:
            found = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
            violations[-1].update(x=float(found[1]), y=float(found[2]), layer=found[5])


def touches(violation):
    sources = violation["sources"]
    if re.search(r"net:V(DD|SS)\b", sources):
        return "supply"
    if "u_macro" in sources:
        return "sram"
    if "inst:" in sources:
        return "cell"
    return "signal"


colours = {"supply": 0xdc143c, "sram": 0xffa500, "cell": 0x1e90ff, "signal": 0x000000}
marker_layers = {name: layout.layer(pya.LayerInfo(900 + index, 0, name)) for index, name in enumerate(colours)}
counts = collections.Counter()
regions = collections.Counter()
half = int(0.4 / layout.dbu)
for violation in violations:
    group = touches(violation)
    counts[group, violation["layer"]] += 1
    regions[int(violation["x"] // 20), int(violation["y"] // 20)] += 1
    x = int(violation["x"] / layout.dbu)
    y = int(violation["y"] / layout.dbu)
    top.shapes(marker_layers[group]).insert(pya.Box(x - half, y - half, x + half, y + half))

styles = [("OUTLINE", 0xd0d0d0, 1)]
for name, colour, pattern in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
for name, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (900 + list(colours).index(name))
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1800, 1150)

# MASTERS UNDER M1 AND M2 VIOLATIONS
# Each M1 or M2 violation is charged to the cells whose outline holds its
# centre, and each master's count is divided by its number of instances.
instances = collections.Counter()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA"):
        instances[instance.cell.name] += 1
charged = collections.Counter()
for violation in violations:
    if violation["layer"] not in ("M1", "M2"):
        continue
    x = int(violation["x"] / layout.dbu)
    y = int(violation["y"] / layout.dbu)
    for instance in top.each_overlapping_inst(pya.Box(x, y, x + 1, y + 1)):
        if instance.cell.name in instances:
            charged[instance.cell.name] += 1

# TABLES
print("violations %d" % len(violations))
for group in colours:
    layers = {layer: count for (name, layer), count in counts.items() if name == group}
    print("%-7s %5d  %s" % (group, sum(layers.values()), " ".join("%s %d" % item for item in sorted(layers.items()))))
print("by 20 um window, north row first")
columns = max(column for column, row in regions) + 1
for row in range(max(row for column, row in regions), -1, -1):
    print(" ".join("%4d" % regions[column, row] for column in range(columns)))
print("M1 and M2 violations charged to cells: %d" % sum(charged.values()))
print("by master, with at least 20 instances")
print("%-28s %8s %10s %10s" % ("master", "cells", "violations", "per cell"))
rates = [(charged[name] / count, name) for name, count in instances.items() if count >= 20 and charged[name]]
for rate, name in sorted(rates, reverse=True)[:25]:
    print("%-28s %8d %10d %10.3f" % (name, instances[name], charged[name], rate))
