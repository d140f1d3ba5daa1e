"""Picture of a layout's clock gates and the registers that each one clocks."""
import argparse
import colorsys
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("netlist")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
parser.add_argument("--width", type=int, default=320)
parser.add_argument("--height", type=int, default=1400)
parser.add_argument("--legend", help="text file listing each gate's group")
args = parser.parse_args()

# CELL SIZES
sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACEMENT
places = {}
units = 1000
die = None
in_components = False
for line in open(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        die = [n / units for n in numbers]
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    elif in_components:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
if not places or die is None:
    sys.exit("gate_picture: no placement read")

# CONNECTIONS
text = open(args.netlist).read()
instances = {}
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = match.groups()
    pins = dict((pin, net.strip().replace("\\", "")) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
    instances[name.replace("\\", "")] = (cell, pins)
loads = defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in ("A", "CLK"):
            loads[net].append((name, pin))

def is_register(cell):
    return cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df")

def is_clock_cell(cell):
    return re.match(r"sg13g2_(inv|buf|clkbuf)_\d+$", cell) is not None

gates = sorted(name for name, (cell, _) in instances.items() if cell == args.gate_cell)
if not gates:
    sys.exit("gate_picture: no clock gate in the netlist")
groups = {}
for gate in gates:
    members = []
    frontier = [instances[gate][1]["GCLK"]]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in loads.get(net, []):
            cell, pins = instances[load]
            if pin == "CLK" and is_register(cell):
                members.append(load)
            elif pin == "A" and is_clock_cell(cell):
                frontier.extend(value for key, value in pins.items() if key in ("Y", "X"))
    groups[gate] = members

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
outline = layout.layer(1, 0)
free = layout.layer(2, 0)
top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

def box(name):
    cell, x, y = places[name]
    width, height = sizes.get(cell, (2.0, 3.78))
    return db.DBox(x, y, x + width, y + height)

gated = set()
colours = []
for index, gate in enumerate(gates):
    layer = layout.layer(10 + index, 0)
    hue = (index * 0.618034) % 1.0
    red, green, blue = colorsys.hsv_to_rgb(hue, 0.85, 0.85)
    colours.append((layer, (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)))
    for member in groups[gate]:
        if member in places:
            top.shapes(layer).insert(box(member))
            gated.add(member)
    mark = layout.layer(500 + index, 0)
    colours.append((mark, 0x000000))
    if gate in places:
        centre = box(gate).center()
        top.shapes(mark).insert(db.DBox(centre.x - 4, centre.y - 4, centre.x + 4, centre.y + 4))
for name, (cell, pins) in instances.items():
    if is_register(cell) and name not in gated and name in places:
        top.shapes(free).insert(box(name))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cell_view = view.create_layout(True)
view.cellview(cell_view).layout().assign(layout)
view.select_cell(view.cellview(cell_view).layout().cell("picture").cell_index(), cell_view)
view.clear_layers()
for layer_index, colour, stipple in [(outline, 0x2060a0, 1), (free, 0xc8c8c8, 0)] + [(l, c, 0) for l, c in colours]:
    info = layout.get_info(layer_index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{cell_view + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = stipple
    view.insert_layer(view.end_layers(), props)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(args.png, args.width, args.height)

total = sum(len(members) for members in groups.values())
print(f"{len(gates)} clock gates, {total} registers behind them, "
      f"{sum(1 for n, (c, _) in instances.items() if is_register(c)) - total} on the free clock")
if args.legend:
    with open(args.legend, "w") as legend:
        for gate in gates:
            names = sorted(groups[gate])
            pattern = re.sub(r"\[\d+\]", "[]", names[0]) if names else ""
            legend.write(f"{gate} {len(names)} {pattern}\n")
