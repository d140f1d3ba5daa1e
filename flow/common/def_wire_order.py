#!/usr/bin/env python3
"""Rewrite a routed DEF so that every new path of a net starts where the
wiring before it already reaches.

The router can list a branch before the segment that leads to its start.
A reader that joins paths only at their start points then leaves the
branch apart, and the extraction finds the net open. The shapes stay as
they are; only the order and direction of the paths change.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def parse_paths(text):
    paths = []
    for part in re.split(r"\bNEW\b", text):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = None
        for match in POINT.finditer(part):
            x, y = match.groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        tail = part[part.rfind(")") + 1:].strip()
        paths.append((layer, points, tail))
    return paths


def order_paths(paths):
    if not paths:
        return paths, 0
    reached = set(paths[0][1])
    ordered = [paths[0]]
    left = paths[1:]
    moved = 0
    while left:
        for index, (layer, points, tail) in enumerate(left):
            if points[0] in reached:
                ordered.append(left.pop(index))
                reached.update(points)
                break
            if len(points) == 2 and not tail and points[-1] in reached:
                ordered.append((layer, points[::-1], tail))
                left.pop(index)
                reached.update(points)
                moved += 1
                break
        else:
            # Nothing joins what is reached: keep the rest in its order.
            ordered.extend(left)
            break
    moved += sum(1 for a, b in zip(paths, ordered) if a is not b)
    return ordered, moved


def format_paths(paths):
    pieces = []
    for layer, points, tail in paths:
        text = layer + " " + " ".join(f"( {x} {y} )" for x, y in points)
        if tail:
            text += " " + tail
        pieces.append(text)
    return "\n      NEW ".join(pieces)


parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--nets", help="file of net names; only these are rewritten")
args = parser.parse_args()
selected = None
if args.nets:
    selected = {line.strip() for line in open(args.nets) if line.strip()}

lines = open(args.def_in).read().split("\n")
output = []
in_nets = False
changed = []
seen = set()
index = 0
while index < len(lines):
    line = lines[index]
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    if in_nets and line.lstrip().startswith("- "):
        statement = [line]
        while not statement[-1].rstrip().endswith(";"):
            index += 1
            statement.append(lines[index])
        text = "\n".join(statement)
        match = re.search(r"\+ ROUTED (.*?)(\s*;\s*)$", text, re.S)
        name = statement[0].split()[1].replace("\\", "")
        seen.add(name)
        wanted = selected is None or name in selected
        if wanted and match and " NEW " in " ".join(match.group(1).split()):
            body = match.group(1)
            paths = parse_paths(body)
            starts_reached = True
            reached = set(paths[0][1])
            for _, points, _ in paths[1:]:
                if points[0] not in reached:
                    starts_reached = False
                reached.update(points)
            if not starts_reached:
                ordered, _ = order_paths(paths)
                text = text[:match.start(1)] + format_paths(ordered) + match.group(2)
                changed.append(name)
        output.append(text)
    else:
        output.append(line)
    index += 1

if selected is not None and not selected <= seen:
    sys.exit(f"def_wire_order: nets not in the DEF: {' '.join(sorted(selected - seen))}")
with open(args.def_out, "w") as out:
    out.write("\n".join(output))
print(f"def_wire_order: {len(changed)} nets reordered", file=sys.stderr)
for name in changed:
    print(name)
