#!/usr/bin/env python3
"""Nets of a SPEF file whose resistor network leaves a pin apart from the others."""
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


names = {}
split = []
nets = 0
section = None
with open(sys.argv[1]) as spef:
    for line in spef:
        words = line.split()
        if not words:
            continue
        if words[0] == "*NAME_MAP":
            section = "map"
        elif section == "map" and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
            names[words[0]] = words[1].replace("\\", "")
        elif words[0] == "*D_NET":
            section = "net"
            net = names.get(words[1], words[1])
            pins = []
            parent = {}
            resistors = 0
            nets += 1
        elif words[0] == "*CONN":
            section = "conn"
        elif section == "conn" and words[0] in ("*I", "*P"):
            pins.append(words[1])
        elif words[0] in ("*CAP", "*RES"):
            section = words[0][1:].lower()
        elif section == "res" and words[0].isdigit():
            parent[find(parent, words[1])] = find(parent, words[2])
            resistors += 1
        elif words[0] == "*END":
            if resistors and len({find(parent, pin) for pin in pins}) > 1:
                split.append(net)
            section = None
if nets == 0:
    sys.exit(f"spef_splits: no net in {sys.argv[1]}")
for net in split:
    print(net)
print(f"spef_splits: {len(split)} of {nets} nets split", file=sys.stderr)
