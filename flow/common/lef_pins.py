#!/usr/bin/env python3
import argparse
import sys


def pins(path):
    # Each PIN block of the macro, with its direction, use and shapes, as text
    found = {}
    name = None
    lines = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            lines = []
        elif name and words[:2] == ["END", name]:
            found[name] = "\n".join(lines)
            name = None
        elif name:
            lines.append(" ".join(words))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("released")
parser.add_argument("new")
options = parser.parse_args()
old = pins(options.released)
new = pins(options.new)
if not old:
    sys.exit(f"lef_pins: no pins in {options.released}")
misses = sorted(set(old) ^ set(new)) + sorted(p for p in set(old) & set(new) if old[p] != new[p])
for pin in misses[:20]:
    print(f"MISS pin {pin} differs")
print(f"lef_pins: {len(old)} pins in {options.released}, {len(new)} in {options.new}, {len(misses)} differ")
sys.exit(1 if misses else 0)
