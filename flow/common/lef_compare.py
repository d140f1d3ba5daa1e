#!/usr/bin/env python3
import argparse
import csv
import sys


def statements(path):
    # Lines of the file without comments and with single spaces
    for line in open(path):
        line = " ".join(line.split("#", 1)[0].split())
        if line:
            yield line


def read_lef(path):
    # Every line but the pins' antenna figures, in order, each with the
    # block it belongs to, and the antenna figures of each pin by key
    geometry = []
    antennas = {}
    order = []
    block = "header"
    macro = "header"
    pin = None
    model = ""
    for line in statements(path):
        words = line.split()
        if words[0] == "MACRO":
            macro = f"macro {words[1]}"
            block = macro
        elif words[0] == "PIN":
            pin = words[1]
            block = f"pin {pin}"
            model = ""
            antennas[pin] = {}
            order.append(pin)
        elif words[0] == "OBS":
            block = "obstructions"
        if pin and words[0].startswith("ANTENNA"):
            if words[0] == "ANTENNAMODEL":
                model = words[1]
                continue
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
            key = " ".join(part for part in (model, words[0], layer) if part)
            antennas[pin].setdefault(key, []).append(words[1])
            continue
        geometry.append((block, line))
        if pin and words[:2] == ["END", pin]:
            pin = None
            block = macro
    return geometry, antennas, order


def by_block(lines):
    blocks = {}
    for block, line in lines:
        blocks.setdefault(block, []).append(line)
    return blocks


def geometry_misses(old, new):
    misses = []
    old_blocks = by_block(old)
    new_blocks = by_block(new)
    for block in old_blocks:
        if block not in new_blocks:
            misses.append(f"{block} only in the reference")
    for block in new_blocks:
        if block not in old_blocks:
            misses.append(f"{block} only in the new abstract")
        elif new_blocks[block] != old_blocks[block]:
            old_lines = old_blocks[block] + ["(end)"]
            new_lines = new_blocks[block] + ["(end)"]
            first = next(index for index, pair in enumerate(zip(old_lines, new_lines)) if pair[0] != pair[1])
            misses.append(f"{block}: '{old_lines[first]}' against '{new_lines[first]}'")
    if not misses and [line for _, line in old] != [line for _, line in new]:
        misses.append("the same blocks in another order")
    return misses


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("new")
parser.add_argument("--antenna-list", help="CSV of every antenna figure that differs, by pin")
parser.add_argument("--allow", help="TSV of block, reference line, new line and reason, for each line that may differ")
options = parser.parse_args()

old_geometry, old_antennas, old_order = read_lef(options.reference)
new_geometry, new_antennas, new_order = read_lef(options.new)
if not old_order:
    sys.exit(f"lef_compare: no pins in {options.reference}")

# ALLOWED DIFFERENCES
# Each allowed line of the reference is replaced by its new form before the
# comparison, so that the rest of its block is still compared. An allowance
# that matches no line of the reference is a miss.
unused = []
if options.allow:
    with open(options.allow) as handle:
        for number, text in enumerate(handle, 1):
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"lef_compare: {options.allow}:{number} has {len(fields)} fields, not 4")
            block, before, after, reason = fields
            spot = next((index for index, entry in enumerate(old_geometry) if entry == (block, before)), None)
            if spot is None:
                unused.append(f"{block}: allowed line '{before}' is not in the reference")
                continue
            old_geometry[spot] = (block, after)
            print(f"ALLOWED {block}: '{before}' as '{after}' ({reason})")

misses = unused + geometry_misses(old_geometry, new_geometry)
for miss in misses[:20]:
    print(f"MISS {miss}")

# ANTENNA FIGURES
rows = []
kinds = {}
pins = set()
for pin in old_order:
    if pin not in new_antennas:
        continue
    old = old_antennas[pin]
    new = new_antennas[pin]
    for key in sorted(set(old) | set(new)):
        if old.get(key) != new.get(key):
            rows.append([pin, key, " ".join(old.get(key, ["-"])), " ".join(new.get(key, ["-"]))])
            kind = next(word for word in key.split() if word.startswith("ANTENNA"))
            kinds.setdefault(kind, set()).add(pin)
            pins.add(pin)
if options.antenna_list:
    with open(options.antenna_list, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "figure", "reference", "new"])
        writer.writerows(rows)

summary = ", ".join(f"{kind} on {len(kinds[kind])}" for kind in sorted(kinds))
print(f"lef_compare: {len(old_order)} pins in {options.reference}, {len(new_order)} in {options.new}; "
      f"{len(misses)} differences outside the antenna figures; antenna figures differ on {len(pins)} pins"
      + (f" ({summary})" if summary else ""))
sys.exit(1 if misses else 0)
