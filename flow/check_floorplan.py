#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TOLERANCE = 0.01
ROW_HEIGHT = 3.78

# TARGETS
# Pin sides by port name, for each level
SIDES = {
    "rtu_tile": {
        "N": ["clk", "smp_*"],
        "S": ["ring_*", "hit_*", "cfg_*", "scan_*", "test_mode", "rst_n", "stat_nbr_err"],
        "W": ["nbr_w_*", "win_w_*"],
        "E": ["nbr_e_*", "win_e_*"],
    },
    "rtu_region": {
        "N": ["clk", "smp_*"],
        "S": ["hit_*", "ro_*", "l1a", "pclk", "presetn", "paddr*", "psel", "penable", "pwrite",
              "pwdata*", "prdata*", "pready", "pslverr", "scan_*", "test_mode", "rst_n"],
        "W": ["nbr_w_*"],
        "E": ["nbr_e_*"],
    },
}

# West pins and the east pins that they meet in the neighbor, by name prefix
FACING = {
    "rtu_tile": [("nbr_w_", "nbr_e_"), ("win_w_out_", "win_e_in_"), ("win_w_in_", "win_e_out_")],
    "rtu_region": [("nbr_w_", "nbr_e_")],
}

CHAINS = {"rtu_tile": 8, "rtu_region": 9}
TOP_LAYER = {"rtu_tile": "Metal4", "rtu_region": "Metal5"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The tile's outline is sized for 62% of the cells that enter placement,
# scan flops and tie cells included, over its core. Placement repair then
# adds buffers and upsizing. On four metal layers 68% routed clean where 74%
# did not, so a placed tile above 70% leaves no room to route.
TILE_UTILIZATION_TARGET = 0.62
TILE_UTILIZATION_SLACK = 0.005
TILE_UTILIZATION_BOUND = 0.70

# Scan chains
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
SYNCHRONIZERS = ("rtu_sync", "rtu_reset_sync")
CORE_CHAINS = 8
TILE_CHAIN_SPREAD = 1

# The region's chains 0 to 7 each add one chain of every tile, so their
# lengths differ by up to five flops. Shift time follows the longest chain,
# and 1% of it is the bound.
REGION_CHAIN_SPREAD = 0.01

TILE_CHANNEL_MAX = 40.0
TILE_EDGE = 20.0
RING_CHANNEL = 80.0
KEEP_OUT = 5.0
OUTLINE_AREA_MAX = 7.0e6
ASPECT = 3.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


# LEF
def read_lef(path, macros):
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "subclass": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                kinds = " ".join(words[1:]).rstrip(";").split()
                macros[name]["class"] = kinds[0]
                macros[name]["subclass"] = " ".join(kinds[1:])
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "rects": []}
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin:
                macros[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


# DEF
def read_def(path, cells_only=False):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "net_layers": set(), "vias": {}, "path": path}
    with open(path) as handle:
        if cells_only:
            lines = []
            for line in handle:
                lines.append(line)
                if line.startswith("END COMPONENTS"):
                    break
            text = "".join(lines)
        else:
            text = handle.read()
    design["name"] = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    units = float(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M).group(1))
    design["units"] = units
    die = [float(v) / units for v in re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                               text, re.M).groups()]
    design["die"] = tuple(die)
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)",
                             text, re.M):
        x, y, count, _, step = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(count) * float(step) / units))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for block in section("VIAS").split(";"):
        match = re.search(r"-\s+(\S+)", block)
        if match:
            design["vias"][match.group(1)] = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", block))

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        component = {"master": match.group(2), "placed": None}
        if place:
            component["placed"] = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        design["components"][match.group(1).replace("\\", "")] = component

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "layers": layers,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
        }

    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        connections = [(c.replace("\\", ""), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][match.group(1)] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["net_layers"].add(layer)
        for word in re.findall(r"\b(\w+)\b", entry.split("ROUTED", 1)[1] if "ROUTED" in entry else ""):
            if word in design["vias"]:
                design["net_layers"] |= design["vias"][word]

    special = section("SPECIALNETS")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|LAYER)\s+(Metal\d|TopMetal\d)", special))
    for word in set(re.findall(r"\b(\w+)\b", special)):
        if word in design["vias"]:
            design["special_layers"] |= design["vias"][word]
    return design


# Flow folder of each level whose config.mk holds its settings, by default
# flow/LEVEL, or another release's with --config
CONFIG_DIRS = {}


def config_value(level, name):
    path = os.path.join(ROOT, CONFIG_DIRS.get(level, os.path.join("flow", level)), "config.mk")
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*export\s+{name}\s*:?=\s*(.*?)\s*$", line)
            if match:
                return match.group(1)
    return None


# GEOMETRY
def placed_box(design, macros, name):
    x, y, orient = design["components"][name]["placed"]
    width, height = macros[design["components"][name]["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(point, size, orient):
    """A point of a macro in its placed frame, relative to the lower left corner."""
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def side_of(point, box):
    x, y = point
    distances = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
    return min(distances, key=distances.get)


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def core_box(design):
    rows = design["rows"]
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + ROW_HEIGHT)


def standard_cell_area(design, macros):
    """Cells that placement handles, tie cells included, without fill and tap cells."""
    total = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro and macro["class"] == "CORE" and macro["subclass"] not in ("SPACER", "WELLTAP"):
            total += macro["size"][0] * macro["size"][1]
    return total


# CHECKS
def check_outline(design, level):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    note(f"outline {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2")
    if level == "rtu_region":
        if width * height >= OUTLINE_AREA_MAX:
            fail(f"{level}: outline of {width * height / 1e6:.3f} mm2 is not under 7 mm2")
        if abs(height / width - ASPECT) > 0.01 * ASPECT:
            fail(f"{level}: aspect {height / width:.3f} is not 3:1")


def check_utilization(design, macros, level, floorplan, final):
    if not design["rows"]:
        fail(f"{level}: no rows")
        return
    if level != "rtu_tile":
        rows = sum(width for _, _, width in design["rows"]) * ROW_HEIGHT
        cells = standard_cell_area(design, macros)
        note(f"standard cells {cells:.0f} um2 in {rows:.0f} um2 of rows, utilization {100 * cells / rows:.1f}%")
        return

    # Core from the rows, which must match the configured core
    core = core_box(design)
    area = (core[2] - core[0]) * (core[3] - core[1])
    planned = [float(value) for value in (config_value(level, "CORE_AREA") or "").split()]
    note(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {area:.0f} um2")
    if len(planned) != 4 or any(abs(a - b) > TOLERANCE for a, b in zip(core, planned)):
        fail(f"{level}: core from the rows {' '.join(f'{v:.2f}' for v in core)} is not CORE_AREA {planned}")

    # Target at the floorplan, then the placed and routed figures
    low, high = TILE_UTILIZATION_TARGET - TILE_UTILIZATION_SLACK, TILE_UTILIZATION_TARGET + TILE_UTILIZATION_SLACK
    if floorplan is None:
        fail(f"{level}: no floorplan DEF, so the utilization target of {100 * TILE_UTILIZATION_TARGET:.0f}% "
             "is unchecked")
    else:
        cells = standard_cell_area(floorplan, macros)
        note(f"utilization at floorplan {100 * cells / area:.2f}% ({cells:.0f} um2 of cells, "
             f"{os.path.basename(floorplan['path'])}), target {100 * low:.1f} to {100 * high:.1f}%")
        if not low <= cells / area <= high:
            fail(f"{level}: utilization at floorplan {100 * cells / area:.2f}% is outside "
                 f"{100 * low:.1f} to {100 * high:.1f}%")
    cells = standard_cell_area(design, macros)
    note(f"utilization placed {100 * cells / area:.2f}% ({cells:.0f} um2, "
         f"{os.path.basename(design['path'])}), bound {100 * TILE_UTILIZATION_BOUND:.0f}%")
    if cells / area > TILE_UTILIZATION_BOUND:
        fail(f"{level}: placed utilization {100 * cells / area:.2f}% is above {100 * TILE_UTILIZATION_BOUND:.0f}%")
    if final is None:
        note("utilization routed not measured, no final DEF given")
    else:
        cells = standard_cell_area(final, macros)
        note(f"utilization routed {100 * cells / area:.2f}% ({cells:.0f} um2 without fill, "
             f"{os.path.basename(final['path'])})")


def check_pins(design, level):
    x0, y0, x1, y1 = design["die"]
    rules = SIDES[level]
    counts = {side: 0 for side in rules}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            fail(f"{level}: pin {name} is not placed")
            continue
        planned = [side for side, patterns in rules.items()
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(planned) != 1:
            fail(f"{level}: pin {name} has no planned side")
            continue
        actual = side_of(pin["at"], (x0, y0, x1, y1))
        if actual != planned[0]:
            fail(f"{level}: pin {name} is on the {actual} edge, planned {planned[0]}")
        counts[planned[0]] += 1
    note("pins " + ", ".join(f"{side} {count}" for side, count in counts.items()))

    for west, east in FACING[level]:
        pairs = 0
        for name, pin in design["pins"].items():
            if not name.startswith(west):
                continue
            partner = design["pins"].get(east + name[len(west):])
            if partner is None:
                fail(f"{level}: {name} has no east pin {east + name[len(west):]}")
                continue
            if pin["at"] is None or partner["at"] is None:
                continue
            if abs(pin["at"][1] - partner["at"][1]) > TOLERANCE or pin["layers"] != partner["layers"]:
                fail(f"{level}: {name} at y {pin['at'][1]:.3f} on {pin['layers']} does not face "
                     f"{east + name[len(west):]} at y {partner['at'][1]:.3f} on {partner['layers']}")
                continue
            pairs += 1
        note(f"{pairs} pins {west}* face their {east}* partners")
    if level == "rtu_region":
        wrong = [name for name, pin in design["pins"].items()
                 if name.startswith(("nbr_e_", "nbr_w_")) and pin["layers"] != ["Metal3"]]
        if wrong:
            fail(f"{level}: neighbor pins not on Metal3: {' '.join(sorted(wrong)[:5])}")


def check_layers(design, level):
    top = config_value(level, "MAX_ROUTING_LAYER")
    note(f"MAX_ROUTING_LAYER {top}")
    if top != TOP_LAYER[level]:
        fail(f"{level}: MAX_ROUTING_LAYER is {top}, planned {TOP_LAYER[level]}")
    allowed = LAYERS[:LAYERS.index(TOP_LAYER[level]) + 1]
    signal_layers = set(design["net_layers"])
    for pin in design["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            signal_layers |= set(pin["layers"])
    above = sorted(layer for layer in signal_layers if layer in LAYERS and layer not in allowed)
    if above:
        fail(f"{level}: signals on {' '.join(above)}")
    supply = set(design["special_layers"])
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply |= set(pin["layers"])
    if "TopMetal2" in supply | signal_layers:
        fail(f"{level}: shapes on TopMetal2")
    note(f"signal layers {' '.join(sorted(signal_layers))}; supply layers {' '.join(sorted(supply))}")


def check_region_macros(design, macros):
    level = "rtu_region"
    die = design["die"]
    blocks = {name: c for name, c in design["components"].items()
              if macros.get(c["master"], {}).get("class") == "BLOCK"}
    for name, component in blocks.items():
        if component["placed"] is None:
            fail(f"{level}: macro {name} is not placed")
    boxes = {name: placed_box(design, macros, name) for name, c in blocks.items() if c["placed"]}
    for name, box in boxes.items():
        if box[0] < die[0] - TOLERANCE or box[1] < die[1] - TOLERANCE or box[2] > die[2] + TOLERANCE \
                or box[3] > die[3] + TOLERANCE:
            fail(f"{level}: macro {name} lies outside the outline")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                fail(f"{level}: macros {first} and {second} overlap")

    # Tiles in one row
    tiles = sorted((boxes[n] for n in names if blocks[n]["master"] == "rtu_tile"), key=lambda b: b[0])
    if len(tiles) != 4:
        fail(f"{level}: {len(tiles)} tiles placed, planned 4")
    else:
        if len({round(box[1], 3) for box in tiles}) != 1:
            fail(f"{level}: tiles are not in one row")
        channels = [tiles[i + 1][0] - tiles[i][2] for i in range(3)]
        note("tile channels " + " ".join(f"{c:.2f}" for c in channels) + " um, edges "
             f"{tiles[0][0] - die[0]:.2f} and {die[2] - tiles[-1][2]:.2f} um")
        for channel in channels:
            if channel > TILE_CHANNEL_MAX + TOLERANCE:
                fail(f"{level}: tile channel of {channel:.2f} um is over {TILE_CHANNEL_MAX:.0f} um")
        for edge in (tiles[0][0] - die[0], die[2] - tiles[-1][2]):
            if abs(edge - TILE_EDGE) > 0.5:
                fail(f"{level}: tile edge margin of {edge:.2f} um, planned {TILE_EDGE:.0f} um")

    # Memories turned upright with their pins facing the logic
    sram = macros[SRAM]
    pins = [rect for pin in sram["pins"].values() if pin["direction"] != "INOUT" for rect in pin["rects"]]
    centre = (sum((r[0] + r[2]) / 2 for r in pins) / len(pins), sum((r[1] + r[3]) / 2 for r in pins) / len(pins))

    def pin_side(name):
        x, y, orient = design["components"][name]["placed"]
        local = transform(centre, sram["size"], orient)
        return side_of((x + local[0], y + local[1]), boxes[name])

    def index(name):
        return int(re.search(r"\[(\d+)\]", name).group(1))

    pedestals = sorted((n for n in names if blocks[n]["master"] == SRAM and "pedestal" in n), key=index)
    rings = sorted((n for n in names if blocks[n]["master"] == SRAM and "ring" in n), key=index)
    if len(pedestals) != 4 or len(rings) != 8:
        fail(f"{level}: {len(pedestals)} pedestal and {len(rings)} ring memories placed, planned 4 and 8")
        return
    for name in pedestals:
        box = boxes[name]
        if box[3] - box[1] < box[2] - box[0]:
            fail(f"{level}: pedestal memory {name} is not upright")
        if pin_side(name) != "E":
            fail(f"{level}: pedestal memory {name} has its pins on the {pin_side(name)} side, planned E")
    for even, odd in zip(rings[0::2], rings[1::2]):
        west, east = boxes[even], boxes[odd]
        if west[3] - west[1] < west[2] - west[0] or east[3] - east[1] < east[2] - east[0]:
            fail(f"{level}: ring memories {even} and {odd} are not upright")
        if pin_side(even) != "E" or pin_side(odd) != "W" or east[0] < west[2]:
            fail(f"{level}: ring memories {even} and {odd} do not face each other")
        gap = east[0] - west[2]
        if gap < RING_CHANNEL - 0.5:
            fail(f"{level}: channel between {even} and {odd} is {gap:.2f} um, planned {RING_CHANNEL:.0f} um")
    note(f"memories: 4 pedestal with pins east, 4 ring pairs facing across "
         f"{min(boxes[o][0] - boxes[e][2] for e, o in zip(rings[0::2], rings[1::2])):.2f} um")

    # Keep-outs around every macro
    intruders = 0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if not macro or macro["class"] != "CORE" or component["placed"] is None:
            continue
        box = placed_box(design, macros, name)
        for block, block_box in boxes.items():
            grown = (block_box[0] - KEEP_OUT + TOLERANCE, block_box[1] - KEEP_OUT + TOLERANCE,
                     block_box[2] + KEEP_OUT - TOLERANCE, block_box[3] + KEEP_OUT - TOLERANCE)
            if overlap(box, grown):
                intruders += 1
                if intruders <= 5:
                    fail(f"{level}: cell {name} lies within {KEEP_OUT:.0f} um of {block}")
    if intruders > 5:
        fail(f"{level}: {intruders} cells in all lie within {KEEP_OUT:.0f} um of a macro")
    note(f"keep-out of {KEEP_OUT:.0f} um around {len(boxes)} macros")


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def synchronizer_stages(design):
    """Scan flops that hold the first stage of a synchronizer, found by the RTL's instance names."""
    modules = "|".join(SYNCHRONIZERS)
    instances = set()
    for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")):
        with open(path) as handle:
            instances |= set(re.findall(rf"^\s*(?:{modules})\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(",
                                        handle.read(), re.M))
    if not instances:
        return None
    first_stage = re.compile(rf"(?:^|\.)(?:{'|'.join(sorted(instances))})\.stage1(?:\$|$)")
    return {name for name, component in design["components"].items()
            if SCAN_FLOP.match(component["master"]) and first_stage.search(name)}


def check_chains(design, macros, level, traced):
    """Trace every chain from scan_in to scan_out, through scan flops and the chains of partitions."""
    components = design["components"]

    def master(component):
        return components[component]["master"]

    def partition(component):
        return macros[master(component)]["class"] == "BLOCK"

    # Drivers and loads of every net
    driver = {}
    sinks = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if component == "PIN":
                drives = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                drives = macros.get(master(component), {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT"
            if drives:
                driver[net] = (component, pin)
            else:
                sinks.setdefault(net, []).append((component, pin))

    def outputs(component):
        return [net_of[(component, pin)] for pin, shape in macros[master(component)]["pins"].items()
                if shape["direction"] == "OUTPUT" and (component, pin) in net_of]

    def follow(nets):
        """Scan inputs and scan outputs that nets reach through buffers, inverters and delay cells."""
        found = []
        seen = set()
        pending = [net for net in nets if net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in sinks.get(net, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((component, pin))
                elif PASS_THROUGH.match(master(component)):
                    pending += outputs(component)
                elif pin == "SCD" and SCAN_FLOP.match(master(component)):
                    found.append((component, pin))
                elif pin.startswith("scan_in") and partition(component):
                    found.append((component, pin))
        return found

    def clock_of(component, pin):
        """The port that clocks a pin, through buffers, inverters and clock gates."""
        net = net_of.get((component, pin))
        for _ in range(64):
            if net not in driver:
                return None
            source, output = driver[net]
            if source == "PIN":
                return output
            if PASS_THROUGH.match(master(source)):
                net = net_of.get((source, "A"))
            elif CLOCK_GATE.match(master(source)):
                net = net_of.get((source, "CLK"))
            else:
                return None
        return None

    # FLOPS AND THEIR CLOCKS
    flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    plain = sorted(name for name, component in components.items() if PLAIN_FLOP.match(component["master"]))
    if plain:
        fail(f"{level}: {len(plain)} flops are not scan flops, such as {plain[0]}")
    clocks = {name: clock_of(name, "CLK") for name in flops}
    lost = sorted(name for name, clock in clocks.items() if clock is None)
    if lost:
        fail(f"{level}: the clock of {len(lost)} scan flops reaches no port, such as {lost[0]}")

    starts = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in(\[\d+\])?", name)), key=bit)
    ends = [name for name in design["pins"] if re.fullmatch(r"scan_out(\[\d+\])?", name)]
    if len(starts) != CHAINS[level] or len(ends) != CHAINS[level]:
        fail(f"{level}: {len(starts)} scan inputs and {len(ends)} scan outputs, planned {CHAINS[level]} chains")

    # TRACE
    # A partition's chain k is entered at its scan_in[k] and left at its
    # scan_out[k], so a tile is passed once by each of eight chains.
    owner = {}
    chains = []
    for start in starts:
        index = bit(start)
        chain = {"index": index, "steps": [], "flops": [], "length": 0, "clocks": set(), "last": None, "end": None}
        chains.append(chain)
        nets = [design["pins"][start]["net"]]
        while True:
            targets = follow(nets)
            if len(targets) != 1:
                where = f"after {chain['last']}" if chain["last"] else f"at {start}"
                if targets:
                    fail(f"{level}: chain {index} forks to {len(targets)} scan inputs {where}")
                else:
                    fail(f"{level}: chain {index} is cut {where}, {len(chain['flops'])} own flops in")
                break
            component, pin = targets[0]
            if component == "PIN":
                chain["end"] = pin
                break
            key = (component, bit(pin)) if partition(component) else component
            if key in owner:
                if owner[key] == index:
                    fail(f"{level}: chain {index} loops at {component}")
                else:
                    fail(f"{level}: chain {index} runs into chain {owner[key]} at {component}")
                break
            owner[key] = index
            if partition(component):
                inner = traced.get(master(component), {}).get(bit(pin))
                if inner is None:
                    fail(f"{level}: chain {index} enters {component} at {pin}, and that chain of "
                         f"{master(component)} was not traced")
                    break
                chain["steps"].append((component, bit(pin)))
                chain["length"] += inner["length"]
                chain["clocks"].add(clock_of(component, inner["clock"]))
                chain["last"] = f"{component}/{inner['last']}"
                nets = [net_of.get((component, "scan_out" + pin[len("scan_in"):]))]
            else:
                chain["steps"].append((component, None))
                chain["flops"].append(component)
                chain["length"] += 1
                chain["clocks"].add(clocks[component])
                chain["last"] = component
                nets = outputs(component)

    # EVERY FLOP ON ONE CHAIN
    loose = sorted(flops - set(owner))
    if loose:
        fail(f"{level}: {len(loose)} scan flops are on no chain, such as {loose[0]}")

    # ENDS AND CLOCKS
    stages = synchronizer_stages(design)
    if stages is None:
        fail(f"{level}: no instance of {' or '.join(SYNCHRONIZERS)} found in the RTL")
        stages = set()
    note(f"{len(stages)} synchronizer first stages")
    if level == "rtu_region" and not stages:
        fail(f"{level}: no synchronizer first stage found by name, so chain ends are unchecked")
    for chain in chains:
        index = chain["index"]
        clock = " and ".join(sorted(c or "no port" for c in chain["clocks"])) or "no clock"
        through = " ".join(name for name, inner in chain["steps"] if inner is not None)
        length = f"{len(chain['flops'])} own flops, {chain['length']} through {through}" if through \
            else f"{chain['length']} flops"
        note(f"chain {index}: {length}, on {clock}, ends at {chain['end']}, last {chain['last']}")
        if chain["end"] is None:
            continue
        if bit(chain["end"]) != index:
            fail(f"{level}: chain {index} ends at {chain['end']}")
        if "clk" in chain["clocks"] and "pclk" in chain["clocks"]:
            fail(f"{level}: chain {index} mixes clk and pclk")
        elif len(chain["clocks"]) != 1 or None in chain["clocks"]:
            fail(f"{level}: chain {index} shifts on {clock}")
        if chain["last"] in stages:
            fail(f"{level}: chain {index} ends on {chain['last']}, the first stage of a synchronizer")

    # ORDER AT THE REGION
    # Chains 0 to 7 pass chain j of tiles 0 to 3 from west to east, then the
    # region's own clk flops. Chain 8 holds the pclk flops alone.
    if level == "rtu_region":
        tiles = sorted((name for name, component in components.items() if component["master"] == "rtu_tile"),
                       key=lambda name: components[name]["placed"][0] if components[name]["placed"] else 0)
        pclk_flops = {name for name in flops if clocks[name] == "pclk"}
        for chain in chains:
            index = chain["index"]
            if chain["end"] is None:
                continue
            if index < CORE_CHAINS:
                planned = [(name, index) for name in tiles] + [(name, None) for name in chain["flops"]]
                if chain["steps"] != planned:
                    path = []
                    for name, inner in chain["steps"]:
                        if inner is not None:
                            path.append(f"{name} chain {inner}")
                        elif path and isinstance(path[-1], int):
                            path[-1] += 1
                        else:
                            path.append(1)
                    path = [f"{step} own flops" if isinstance(step, int) else step for step in path]
                    fail(f"{level}: chain {index} runs through {', '.join(path)}, planned chain {index} of "
                         f"{' '.join(tiles)} and then own flops")
                if len(chain["clocks"]) == 1 and chain["clocks"] != {"clk"}:
                    fail(f"{level}: chain {index} shifts on {next(iter(chain['clocks']))}, planned clk")
            else:
                missing = pclk_flops - set(chain["flops"])
                other = set(chain["flops"]) - pclk_flops
                if missing or other or any(inner is not None for _, inner in chain["steps"]):
                    fail(f"{level}: chain {index} lacks {len(missing)} of the {len(pclk_flops)} pclk flops and holds "
                         f"{len(other)} others")

    # BALANCE
    balanced = [chain for chain in chains if chain["end"] is not None and chain["index"] < CORE_CHAINS]
    if balanced:
        lengths = [chain["length"] for chain in balanced]
        spread = max(lengths) - min(lengths)
        bound = TILE_CHAIN_SPREAD if level == "rtu_tile" else REGION_CHAIN_SPREAD * max(lengths)
        note(f"chains 0 to {CORE_CHAINS - 1}: {min(lengths)} to {max(lengths)} flops, "
             f"spread {spread} against at most {bound:.0f}")
        if spread > bound:
            fail(f"{level}: chain lengths differ by {spread} flops, more than {bound:.0f}")

    return {chain["index"]: {"length": chain["length"], "clock": next(iter(chain["clocks"])), "last": chain["last"]}
            for chain in chains if chain["end"] is not None and len(chain["clocks"]) == 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="placed DEF of a level")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF")
    parser.add_argument("--floorplan", action="append", default=[], help="DEF of a level after floorplanning")
    parser.add_argument("--final", action="append", default=[], help="DEF of a level after routing")
    parser.add_argument("--config", action="append", default=[], help="LEVEL=FOLDER of the level's config.mk")
    args = parser.parse_args()
    for entry in args.config:
        level, _, folder = entry.partition("=")
        CONFIG_DIRS[level] = folder

    macros = {}
    for path in args.lef + args.defs + args.floorplan + args.final:
        if not os.path.isfile(path):
            print(f"check_floorplan: missing {path}")
            sys.exit(2)
    for path in args.lef:
        read_lef(path, macros)
    floorplans = {design["name"]: design for design in (read_def(path, cells_only=True) for path in args.floorplan)}
    finals = {design["name"]: design for design in (read_def(path, cells_only=True) for path in args.final)}

    # Partitions first, since a level's chains run through theirs
    designs = sorted((read_def(path) for path in args.defs),
                     key=lambda design: list(SIDES).index(design["name"]) if design["name"] in SIDES else -1)
    traced = {}
    for design in designs:
        level = design["name"]
        print(f"== {level} ({design['path']})")
        if level not in SIDES:
            fail(f"{design['path']}: design {level} is no level of this flow")
            continue
        missing = sorted({c["master"] for c in design["components"].values()} - set(macros))
        if missing:
            fail(f"{level}: no LEF for {' '.join(missing[:5])}")
            continue
        check_outline(design, level)
        check_utilization(design, macros, level, floorplans.get(level), finals.get(level))
        check_pins(design, level)
        check_layers(design, level)
        if level == "rtu_region":
            check_region_macros(design, macros)
        traced[level] = check_chains(design, macros, level, traced)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all targets held")


if __name__ == "__main__":
    main()
