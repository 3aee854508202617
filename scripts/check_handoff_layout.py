import collections
import os
import re
import sys

import klayout.db as db

lef_path, gds_path, ports_path, pin_map_path = sys.argv[1:5]
# GDS layers of M1 to M9 in the kit's layer map
metals = {f"M{index}": number for index, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
failures = []

# VIEWS
technology = db.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.produce_obstructions = True
options.lefdef_config.pin_property_name = 1
abstract = db.Layout()
abstract.read(lef_path, options)
layout = db.Layout()
layout.read(gds_path)
if abs(abstract.dbu - layout.dbu) > 1e-12:
    sys.exit(f"database units differ: LEF {abstract.dbu}, GDS {layout.dbu}")
dbu = layout.dbu

macros = [cell for cell in abstract.each_cell() if cell.is_top()]
tops = layout.top_cells()
if len(macros) != 1 or len(tops) != 1:
    sys.exit(f"{len(macros)} macros in the LEF and {len(tops)} top cells in the GDS, not one each")
macro, top = macros[0], tops[0]
if macro.name != top.name:
    failures.append(f"LEF macro {macro.name} and GDS top cell {top.name} differ")


def shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return [] if index is None else list(cell.shapes(index).each())


# OUTLINE
def outline(layout, cell, view):
    boxes = [shape.box for shape in shapes(layout, cell, 235, 0)]
    if len(boxes) != 1:
        failures.append(f"{view}: {len(boxes)} outline boxes, not one")
        return db.Box()
    return boxes[0]


lef_outline = outline(abstract, macro, "LEF")
gds_outline = outline(layout, top, "GDS")
if lef_outline != gds_outline:
    failures.append(f"outline: LEF {lef_outline} against GDS {gds_outline}")
width, height = lef_outline.width() * dbu, lef_outline.height() * dbu
print(f"outline: {width:.3f} x {height:.3f} um in both views")


# PINS
# Every pin shape, by name and layer, must be the same in both views and
# lie on metal in the GDS.
def pins(layout, cell):
    found = collections.defaultdict(list)
    for name, number in metals.items():
        for shape in shapes(layout, cell, number, 251):
            pin = shape.property(1)
            found[(pin, name)].append(shape.box)
    return found


lef_pins = pins(abstract, macro)
gds_pins = pins(layout, top)
for key in sorted(set(lef_pins) | set(gds_pins), key=str):
    pin, layer = key
    lef_boxes = sorted(map(str, lef_pins.get(key, [])))
    gds_boxes = sorted(map(str, gds_pins.get(key, [])))
    if not lef_boxes:
        failures.append(f"pin {pin} on {layer} is in the GDS but not in the LEF")
    elif not gds_boxes:
        failures.append(f"pin {pin} on {layer} is in the LEF but not in the GDS")
    elif lef_boxes != gds_boxes:
        failures.append(f"pin {pin} on {layer}: LEF {lef_boxes} against GDS {gds_boxes}")
bare_pins = []
for (pin, layer), boxes in sorted(lef_pins.items(), key=str):
    index = layout.find_layer(metals[layer], 0)
    for box in boxes:
        metal = db.Region(top.begin_shapes_rec_overlapping(index, box)) if index is not None else db.Region()
        if not (db.Region(box) - metal).is_empty():
            bare_pins.append(pin)
if bare_pins:
    failures.append(f"{len(bare_pins)} pins have no metal under them in the GDS: {', '.join(bare_pins)}")
lef_names = {pin for pin, layer in lef_pins}
print(f"pins: {len(lef_names)} names, {sum(map(len, lef_pins.values()))} shapes in the LEF, "
      f"{sum(map(len, gds_pins.values()))} in the GDS")

# The netlist's ports as the timer read them, and the two supplies.
ports = {}
with open(ports_path) as listing:
    for line in listing:
        name, direction = line.split()[:2]
        ports[name] = direction
for name in sorted(set(ports) - lef_names):
    failures.append(f"port {name} of the netlist has no LEF pin")
supplies = lef_names - set(ports)

# The pins' directions, which the LEF reader does not keep, from its text.
with open(lef_path) as text:
    directions = dict(re.findall(r"^  PIN (\S+)\n    DIRECTION (\w+) ;", text.read(), re.M))
for name, direction in sorted(ports.items()):
    if name in directions and directions[name].lower() != direction:
        failures.append(f"pin {name} is {directions[name]} in the LEF and {direction} in the netlist")
for name in sorted(supplies - {"VDD", "VSS"}):
    failures.append(f"LEF pin {name} is not a port of the netlist")
for name in ("VDD", "VSS"):
    layers = sorted(layer for pin, layer in lef_pins if pin == name)
    if layers != ["M9"]:
        failures.append(f"supply pin {name} is on {layers or 'no layer'}, not on M9 alone")
    else:
        print(f"supply pin {name}: {len(lef_pins[(name, 'M9')])} M9 straps")


# OBSTRUCTIONS
# On every routing layer the GDS's shapes must lie under the LEF's
# obstructions or pins.
def reach(box):
    return max(lef_outline.left - box.left, lef_outline.bottom - box.bottom,
               box.right - lef_outline.right, box.top - lef_outline.top, 0) * dbu


for name, number in metals.items():
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    extent = top.bbox_per_layer(index)
    cover = db.Region([shape.box for shape in shapes(abstract, macro, number, 3)])
    cover += db.Region([box for (pin, layer), boxes in lef_pins.items() if layer == name for box in boxes])
    if not (db.Region(extent) - cover).is_empty():
        bare = db.Region(top.begin_shapes_rec(index)) - cover
        if not bare.is_empty():
            failures.append(f"{name}: GDS shapes outside the LEF's obstructions and pins, {bare.bbox()}")
    if reach(extent) > 0:
        print(f"{name}: the GDS reaches {reach(extent) * 1000:.0f} nm beyond the outline, inside the obstruction")

# PIN MAP
# Side and layer of every signal pin, with the span each group of ports
# takes along its edge.
groups = collections.defaultdict(list)
for (pin, layer), boxes in lef_pins.items():
    if pin in supplies:
        continue
    box = boxes[0]
    touches = [side for side, edge in (("west", box.left == lef_outline.left),
                                       ("east", box.right == lef_outline.right),
                                       ("south", box.bottom == lef_outline.bottom),
                                       ("north", box.top == lef_outline.top)) if edge]
    if len(touches) != 1:
        failures.append(f"pin {pin} on {layer} touches {len(touches)} edges of the outline, not one")
        continue
    side = touches[0]
    along = box.center().y if side in ("west", "east") else box.center().x
    group = re.sub(r"\[\d+\]$", "", pin)
    groups[(side, layer, group)].append(along * dbu)
lines = [f"{'side':6} {'layer':5} {'pins':>5} {'from':>8} {'to':>8}  ports"]
for (side, layer, group), places in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], min(item[1]))):
    lines.append(f"{side:6} {layer:5} {len(places):5} {min(places):8.3f} {max(places):8.3f}  {group}")
totals = collections.Counter()
for (side, layer, group), places in groups.items():
    totals[(side, layer)] += len(places)
lines.append("")
for (side, layer), count in sorted(totals.items()):
    lines.append(f"{side:6} {layer:5} {count:5} pins")
with open(pin_map_path, "w") as output:
    output.write("\n".join(lines) + "\n")
for (side, layer), count in sorted(totals.items()):
    print(f"pin map: {side} {layer} {count}")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(f"{len(failures)} failures")
print("LEF and GDS agree")
