#!/usr/bin/env python3
"""Summarize timing paths of a full_clock_expanded report against the layout."""

import argparse
import math
import re
import sys
from collections import defaultdict

PIN_LINE = re.compile(
    r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
REPEATERS = ("sg13g2_inv_", "sg13g2_buf_", "sg13g2_dlygate")


def parse_report(path):
    paths = []
    current = None
    section = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "stages": [], "launch": [], "capture": []}
            section = "launch"
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line and section == "launch":
            section = "capture"
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
            current = None
        elif "max_delay" in line or "min_delay" in line:
            current["exception"] = True
        else:
            match = PIN_LINE.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                current[section].append({
                    "pin": pin, "cell": cell, "output": fanout is not None,
                    "fanout": int(fanout) if fanout else 0, "cap": float(cap) if cap else 0.0,
                    "slew": float(slew), "delay": float(delay), "time": float(time)})
                continue
            match = NET_LINE.match(line)
            if match and current[section]:
                current[section][-1]["net"] = match.group(1)
    if current is not None:
        sys.exit(f"{path}: report ends inside a path")
    return [p for p in paths if "slack" in p]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def split_path(path):
    """Clock tree and data stages of the launch section."""
    start = path["start"]
    points = path["launch"]
    for index, point in enumerate(points):
        if instance(point["pin"]) == start or point["pin"] == start:
            return points[:index + 1], points[index:]
    sys.exit(f"path from {start}: startpoint not found in the report")


def capture_latency(path):
    end = path["end"]
    points = path["capture"]
    for point in points:
        if instance(point["pin"]) == end:
            return point["time"]
    return None


def def_escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_layout(def_path, nets):
    wanted = {def_escape(n): n for n in nets} | {n: n for n in nets}
    places = {}
    lengths = defaultdict(lambda: defaultdict(float))
    units = 1000.0
    section = None
    name = None
    layer = None
    last = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
                continue
            elif words[0] == "NETS":
                section = "nets"
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components":
                if words[0] == "-":
                    component = words[1]
                if "PLACED" in words or "FIXED" in words:
                    key = "PLACED" if "PLACED" in words else "FIXED"
                    at = words.index(key)
                    places[component.replace("\\", "")] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
            elif section == "nets":
                if words[0] == "-":
                    name = wanted.get(words[1])
                    layer = None
                    continue
                if name is None:
                    continue
                tokens = line.replace("(", " ( ").replace(")", " ) ").split()
                position = 0
                while position < len(tokens):
                    token = tokens[position]
                    if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer = tokens[position + 1]
                        last = None
                        position += 2
                        continue
                    if token == "RECT" or token == "VIRTUAL":
                        # A patch rectangle holds offsets, and a virtual
                        # point starts a new run.
                        end = tokens.index(")", position)
                        if token == "VIRTUAL":
                            x, y = tokens[position + 2], tokens[position + 3]
                            last = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                        position = end + 1
                        continue
                    if token == "(" and layer is None:
                        position = tokens.index(")", position) + 1
                        continue
                    if token == "(":
                        x, y = tokens[position + 1], tokens[position + 2]
                        x = last[0] if x == "*" else float(x) / units
                        y = last[1] if y == "*" else float(y) / units
                        if last is not None and layer is not None:
                            lengths[name][layer] += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                        position = tokens.index(")", position) + 1
                        continue
                    if token == ";":
                        name = None
                        break
                    position += 1
    return places, lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--long-um", type=float, default=300.0)
    parser.add_argument("--stages", type=int, default=0, help="print the stages of the worst N paths")
    args = parser.parse_args()

    paths = sorted(parse_report(args.report), key=lambda p: p["slack"])[:args.count]
    nets = {point["net"] for p in paths for point in p["launch"] if "net" in point}
    places, lengths = read_layout(args.def_path, nets)

    print("slack  group        launch capture cells  wires  stages repeaters longest_net_um layers  start -> end")
    totals = defaultdict(float)
    long_nets = {}
    for path in paths:
        clock, data = split_path(path)
        launch = clock[-1]["time"] if not path.get("exception") else 0.0
        capture = capture_latency(path)
        cell = sum(p["delay"] for p in data[1:] if p["output"])
        wire = sum(p["delay"] for p in data[1:] if not p["output"])
        stages = [p for p in data[1:] if p["output"]]
        repeaters = [p for p in stages if p["cell"].startswith(REPEATERS)]
        longest = 0.0
        longest_layers = ""
        for point in data:
            if not point["output"] or "net" not in point:
                continue
            layer_lengths = lengths.get(point["net"], {})
            total = sum(layer_lengths.values())
            if total > longest:
                longest = total
                longest_layers = "/".join(f"{k[-1] if k.startswith('Metal') else k}:{v:.0f}"
                                          for k, v in sorted(layer_lengths.items()))
            if total >= args.long_um:
                long_nets[point["net"]] = (point["cell"], point["fanout"], point["cap"], point["delay"], total, layer_lengths)
        totals["cell"] += cell
        totals["wire"] += wire
        totals["stages"] += len(stages)
        totals["repeaters"] += len(repeaters)
        print(f"{path['slack']:+.4f} {path.get('group', '')[:12]:12s} {launch:6.3f} "
              f"{capture if capture is not None else float('nan'):7.3f} {cell:6.3f} {wire:6.3f} "
              f"{len(stages):6d} {len(repeaters):9d} {longest:14.0f} {longest_layers}  {path['start']} -> {path['end']}")
    count = len(paths)
    if count:
        print(f"mean over {count} paths: cell {totals['cell'] / count:.3f} ns, wire {totals['wire'] / count:.3f} ns, "
              f"{totals['stages'] / count:.1f} stages, {totals['repeaters'] / count:.1f} repeaters")

    print()
    print(f"nets of {args.long_um:.0f} um and more on these paths")
    print("driver                 fanout cap    delay  length_um layers")
    for net, (cell, fanout, cap, delay, total, layer_lengths) in sorted(long_nets.items(), key=lambda n: -n[1][4]):
        layers = " ".join(f"{k}:{v:.0f}" for k, v in sorted(layer_lengths.items()))
        print(f"{cell:22s} {fanout:6d} {cap:6.4f} {delay:6.4f} {total:9.0f} {layers}  {net}")

    if args.stages:
        print_stages(paths, places, lengths, args.stages)

    # Spacing of repeater chains: driver to driver distance along each path
    print()
    print("repeater spacing (um) and drive along the worst path of each start")
    seen = set()
    for path in paths:
        if path["start"] in seen:
            continue
        seen.add(path["start"])
        _, data = split_path(path)
        chain = []
        previous = None
        for point in data:
            if not point["output"]:
                continue
            here = places.get(instance(point["pin"]))
            step = math.dist(here, previous) if here and previous else 0.0
            chain.append(f"{point['cell'].replace('sg13g2_', '')}@{step:.0f}")
            previous = here
        print(f"{path['start']} -> {path['end']}: " + " ".join(chain))


def print_stages(paths, places, lengths, count):
    for path in paths[:count]:
        _, data = split_path(path)
        print()
        print(f"{path['start']} -> {path['end']} ({path['slack']:+.4f} ns)")
        print("  cell                 fanout cap     slew    delay   at      x      y     net_um layers")
        for point in data:
            if not point["output"]:
                continue
            here = places.get(instance(point["pin"]), (float("nan"), float("nan")))
            layer_lengths = lengths.get(point.get("net"), {})
            layers = " ".join(f"{k}:{v:.0f}" for k, v in sorted(layer_lengths.items()) if v >= 1)
            print(f"  {point['cell'].replace('sg13g2_', ''):20s} {point['fanout']:6d} {point['cap']:.4f}  {point['slew']:.4f}  "
                  f"{point['delay']:.4f}  {point['time']:.3f} {here[0]:6.0f} {here[1]:6.0f} {sum(layer_lengths.values()):6.0f} {layers}"
                  f"  {instance(point['pin'])}")


if __name__ == "__main__":
    main()
