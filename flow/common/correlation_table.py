#!/usr/bin/env python3
"""Table of the flow's slack against sign-off's, by class of path."""
import os
import re
import sys

folder = sys.argv[1]
stages = ["global_route", "detailed_route", "signoff"]
line_pattern = re.compile(r"^CLASS (.+?)\s+(max|min) (none|-?\d+\.\d+)")
slack = {}
classes = []
for corner in ("slow", "fast"):
    for stage in stages:
        path = os.path.join(folder, f"{stage}_{corner}.log")
        if not os.path.isfile(path):
            sys.exit(f"correlation: no {path}")
        seen = 0
        with open(path) as log:
            for line in log:
                match = line_pattern.match(line)
                if not match:
                    continue
                name, check, value = match.groups()
                if name not in classes:
                    classes.append(name)
                slack[(corner, stage, name, check)] = None if value == "none" else float(value)
                seen += 1
        if seen == 0:
            sys.exit(f"correlation: no class in {path}")

print(f"{'class':34s} {'check':5s} {'corner':6s} {'global':>8s} {'detailed':>9s} {'sign-off':>9s} "
      f"{'grt-so':>7s} {'drt-so':>7s}")
worst = 0.0
for name in classes:
    for check, corner in (("max", "slow"), ("min", "fast")):
        values = [slack.get((corner, stage, name, check)) for stage in stages]
        if values[2] is None:
            continue
        cells = [f"{v:8.3f}" if v is not None else f"{'none':>8s}" for v in values]
        deltas = []
        for value in values[:2]:
            if value is None:
                deltas.append(f"{'':>7s}")
            else:
                delta = value - values[2]
                worst = max(worst, abs(delta))
                deltas.append(f"{delta * 1000:+6.0f}p")
        print(f"{name:34s} {check:5s} {corner:6s} {cells[0]} {cells[1]:>9s} {cells[2]:>9s} {deltas[0]} {deltas[1]}")
print(f"largest difference from sign-off {worst * 1000:.0f} ps")
