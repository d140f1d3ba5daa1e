#!/usr/bin/env python3
"""Pick the buffers and delay cells of a timing ECO from path reports."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from path_summary import instance, parse_report, read_layout, split_path  # noqa: E402

STRENGTH = re.compile(r"_(\d+)$")


def weak(cell, rules):
    """A logic gate, a flop or a repeater of low drive."""
    strength = STRENGTH.search(cell)
    if cell.startswith(("sg13g2_inv_", "sg13g2_buf_")):
        return strength is not None and int(strength.group(1)) <= rules.repeater_drive
    return cell.startswith("sg13g2_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", action="append", default=[], help="late path report")
    parser.add_argument("--hold", action="append", default=[], help="early path report")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--setup-target", type=float, required=True)
    parser.add_argument("--hold-target", type=float, required=True)
    parser.add_argument("--stage-delay", type=float, required=True, help="ns a weak stage takes at least")
    parser.add_argument("--load", type=float, required=True, help="pF a weak stage drives at least")
    parser.add_argument("--repeater-drive", type=int, default=2)
    parser.add_argument("--large-load", type=float, required=True, help="pF from which the large buffer drives")
    parser.add_argument("--buffer", required=True)
    parser.add_argument("--large-buffer", required=True)
    parser.add_argument("--delay-cell", required=True)
    parser.add_argument("--fixed", action="append", default=[], help="instances that the ECO may not drive from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # SETUP
    # Every weak stage of a late path gets a buffer at its output, so that the
    # long net is driven by a strong cell.
    late = [p for report in args.setup for p in parse_report(report) if p["slack"] < args.setup_target]
    nets = {}
    for path in sorted(late, key=lambda p: p["slack"]):
        _, data = split_path(path)
        for point in data:
            if not point["output"] or "net" not in point or "/" not in point["pin"]:
                continue
            if point["delay"] < args.stage_delay or point["cap"] < args.load:
                continue
            if not weak(point["cell"], args) or any(re.fullmatch(f, instance(point["pin"])) for f in args.fixed):
                continue
            net = point["net"]
            if net not in nets:
                nets[net] = (point, path)
    places, _ = read_layout(args.def_path, set())

    # HOLD
    # Each early endpoint gets one delay cell in front of it.
    ends = {}
    for report in args.hold:
        for path in parse_report(report):
            if path["slack"] >= args.hold_target:
                continue
            capture = path["capture"]
            end = next((p for p in reversed(path["launch"]) if not p["output"]), None)
            if end is None or end["pin"] in ends:
                continue
            ends[end["pin"]] = path["slack"]

    with open(args.out, "w") as out:
        for net, (point, path) in sorted(nets.items()):
            cell = args.large_buffer if point["cap"] >= args.large_load else args.buffer
            x, y = places[instance(point["pin"])]
            out.write(f"buffer {net} {cell} {x:.3f} {y:.3f} {point['cell']} {point['cap']:.4f} {point['delay']:.4f} "
                      f"{path['slack']:+.4f}\n")
        for pin, slack in sorted(ends.items()):
            out.write(f"hold {pin} {args.delay_cell} {slack:+.4f}\n")
    print(f"late paths under {args.setup_target} ns: {len(late)}, weak stages buffered: {len(nets)}")
    print(f"early endpoints under {args.hold_target} ns: {len(ends)}")


if __name__ == "__main__":
    main()
