#!/usr/bin/env python3
"""Per-net wire capacitance and resistance of two SPEF files, compared."""
import argparse
import re
import sys


def read_spef(path):
    units = {"C": 1.0, "R": 1.0}
    scale = {"FF": 1e-3, "PF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                units[line[1]] = float(value) * scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                elif parts:
                    section = None
            if line.startswith("*D_NET"):
                name = line.split()[1]
                net = names.get(name, name.replace("\\", ""))
                nets[net] = [0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*END"):
                section = None if line.startswith("*END") else "conn"
            elif section in ("cap", "res") and net is not None:
                parts = line.split()
                if not parts:
                    continue
                if not parts[0].isdigit():
                    sys.exit(f"{path}: unread line: {line.strip()}")
                value = float(parts[-1])
                if section == "cap":
                    nets[net][0] += value * units["C"]
                else:
                    nets[net][1] += value * units["R"]
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--clock-nets", help="file with one clock net name per line")
    parser.add_argument("--min-cap-pf", type=float, default=0.002)
    args = parser.parse_args()
    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    clocks = set()
    if args.clock_nets:
        clocks = {line.strip() for line in open(args.clock_nets) if line.strip()}
    common = [n for n in flow if n in signoff and signoff[n][0] >= args.min_cap_pf]
    if len(common) < 100:
        sys.exit(f"only {len(common)} nets in common")
    for kind in ("signal", "clock"):
        group = [n for n in common if (n in clocks) == (kind == "clock")]
        if not group:
            continue
        cap_flow = sum(flow[n][0] for n in group)
        cap_signoff = sum(signoff[n][0] for n in group)
        res_flow = sum(flow[n][1] for n in group)
        res_signoff = sum(signoff[n][1] for n in group)
        print(f"{kind:6s} nets {len(group):7d}  C flow {cap_flow:10.3f} pF  signoff {cap_signoff:10.3f} pF  "
              f"ratio {cap_signoff / cap_flow:6.3f}  R flow {res_flow / 1e3:10.1f} kohm  "
              f"signoff {res_signoff / 1e3:10.1f} kohm  ratio {res_signoff / max(res_flow, 1e-9):6.3f}")


if __name__ == "__main__":
    main()
