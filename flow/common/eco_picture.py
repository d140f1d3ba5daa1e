"""Picture of an ECO's new cells over the macros and outline of its layout."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final DEF of the ECO")
parser.add_argument("added", help="names of the cells that the ECO added, one a line")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their sizes")
parser.add_argument("--marker-um", type=float, default=10.0)
parser.add_argument("--width", type=int, default=240)
parser.add_argument("--height", type=int, default=720)
args = parser.parse_args()

# SIZES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# DEF
added = {line.strip() for line in open(args.added) if line.strip()}
scale = 1000.0
die = None
macros = []
cells = []
section = None
for line in open(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        scale = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(n) for n in re.findall(r"-?\d+", line)]
        die = [n / scale for n in numbers[:4]]
    elif line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("END COMPONENTS"):
        section = None
    elif section:
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        if match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, width, height))
        elif name in added:
            cells.append((x, y))

# LAYOUT
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("eco")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
marks = layout.layer(3, 0)
top.shapes(outline).insert(db.DBox(*die))
for x, y, width, height in macros:
    top.shapes(blocks).insert(db.DBox(x, y, x + width, y + height))
half = args.marker_um / 2
for x, y in cells:
    top.shapes(marks).insert(db.DBox(x - half, y - half, x + half, y + half))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for layer, colour, stipple in ((1, 0x000000, 1), (2, 0x2060a0, 1), (3, 0xd02020, 0)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0@{index + 1}"
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = stipple
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(args.png, args.width, args.height)
print(f"{len(cells)} new cells, {len(macros)} macros")
