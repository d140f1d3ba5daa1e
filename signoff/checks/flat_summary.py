#!/usr/bin/env python3
import argparse
import os
import sys

NEEDED = ("tiles", "unannotated_drivers", "unloaded_drivers", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns",
          "top_flops", "tile_flops", "memories", "latency_min_ns", "latency_max_ns", "skew_ns")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[words[0]] = float(words[1])
    missing = [name for name in NEEDED if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+", help="MODE_CORNER.txt written by flat_timing.tcl")
    parser.add_argument("--latency-max", type=float, required=True, help="ns")
    parser.add_argument("--skew-max", type=float, required=True, help="ns")
    parser.add_argument("--tiles", type=int, default=4)
    options = parser.parse_args()

    misses = []
    print(f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'TNS':>8s} {'hold WNS':>9s} {'TNS':>8s} "
          f"{'latency min':>12s} {'max':>6s} {'skew':>6s} {'sinks':>6s}")
    for path in options.figures:
        mode, corner = os.path.basename(path).rsplit(".", 1)[0].split("_", 1)
        run = f"{mode} {corner}"
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            print(error)
            misses.append(f"{run}: no figures")
            continue
        sinks = int(figures["top_flops"] + figures["tile_flops"] + figures["memories"])
        print(f"{mode:6s} {corner:6s} {figures['setup_wns_ns']:10.3f} {figures['setup_tns_ns']:8.3f} "
              f"{figures['hold_wns_ns']:9.3f} {figures['hold_tns_ns']:8.3f} {figures['latency_min_ns']:12.3f} "
              f"{figures['latency_max_ns']:6.3f} {figures['skew_ns']:6.3f} {sinks:6d}")
        if figures["tiles"] != options.tiles:
            misses.append(f"{run}: {figures['tiles']:.0f} tiles read, {options.tiles} expected")
        if figures["unannotated_drivers"] > 0:
            misses.append(f"{run}: {figures['unannotated_drivers']:.0f} drivers without parasitics")
        if figures["tile_flops"] <= 0 or figures["memories"] <= 0:
            misses.append(f"{run}: no tile flops or no memories among the clock sinks")
        if figures["setup_wns_ns"] < 0:
            misses.append(f"{run}: setup WNS {figures['setup_wns_ns']:.3f} ns")
        if figures["hold_wns_ns"] < 0:
            misses.append(f"{run}: hold WNS {figures['hold_wns_ns']:.3f} ns")
        if figures["latency_max_ns"] > options.latency_max:
            misses.append(f"{run}: insertion delay {figures['latency_max_ns']:.3f} ns over {options.latency_max} ns")
        if figures["skew_ns"] > options.skew_max:
            misses.append(f"{run}: skew {figures['skew_ns']:.3f} ns over {options.skew_max} ns")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"flat timing: {'FAIL' if misses else 'PASS'}, {len(options.figures)} runs, "
          f"limits {options.latency_max} ns insertion, {options.skew_max} ns skew")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
