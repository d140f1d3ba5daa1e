#!/usr/bin/env python3
"""Copy of extraction rules with every capacitance scaled by one factor."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rules")
parser.add_argument("output")
parser.add_argument("--capacitance", type=float, required=True)
args = parser.parse_args()

number = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")
section = None
scaled = 0
lines = []
for line in open(args.rules):
    words = line.split()
    if words[:1] == ["Metal"]:
        section = "resistance" if "RESOVER" in words else "capacitance"
    elif words and all(number.match(word) for word in words) and section == "capacitance" and len(words) == 4:
        # distance, coupling, fringe, resistance
        words[1] = f"{float(words[1]) * args.capacitance:.6g}"
        words[2] = f"{float(words[2]) * args.capacitance:.6g}"
        line = " ".join(words) + "\n"
        scaled += 1
    lines.append(line)
if scaled == 0:
    sys.exit("scale_rules: no capacitance line found")
with open(args.output, "w") as output:
    output.writelines(lines)
print(f"{scaled} capacitance lines scaled by {args.capacitance}")
