#!/usr/bin/env python3
"""Power of a sign-off configuration over the bench's idle stretch.

The configuration is copied with its [power] window moved to the figures
idle_from_ns and idle_to_ns, its bench taken from another design file if
one is given, and the hardened tile counted at a given power, since the
sign-off command otherwise takes the tile's power from its own workload
run. The frozen table and its include are left out, as the power item
does not read them.
"""
import argparse
import json
import re
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("out")
parser.add_argument("--bench-from", help="design file whose bench replaces the configuration's")
parser.add_argument("--bench-tree", nargs=2, metavar=("FROM", "TO"),
                    help="folder of the bench's files to read from another tree")
parser.add_argument("--tile-mw", type=float, help="power of each rtu_tile instance")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

text = open(args.config).read()
config = tomllib.loads(text)
design = json.load(open(config["design"]))
if args.bench_from:
    design["bench"] = json.load(open(args.bench_from))["bench"]
    design["model"] = json.load(open(args.bench_from))["model"]
if args.bench_tree:
    old, new = args.bench_tree
    bench = design["bench"]
    for key in ("files", "data"):
        bench[key] = [path.replace(old, new) for path in bench.get(key, [])]
    design["model"] = design["model"].replace(old, new)
sources = "".join(open(path).read() for path in design["bench"]["files"])
for name in ("idle_from_ns", "idle_to_ns"):
    if f"FIGURE {name} " not in sources:
        sys.exit(f"idle_power: the bench prints no FIGURE {name}")

subprocess.run(["mkdir", "-p", args.out], check=True)
design_copy = f"{args.out}/design.json"
json.dump(design, open(design_copy, "w"), indent=2)

lines = []
section = None
for line in text.splitlines():
    header = re.match(r"\s*\[+([^\]]+)\]+", line)
    if header:
        section = header.group(1).strip()
        if section == "power":
            lines.append(line)
            lines.append('from_ns = "idle_from_ns"')
            lines.append('to_ns = "idle_to_ns"')
            if args.tile_mw is not None:
                lines.append(f"macro_mw.rtu_tile = {args.tile_mw}")
            continue
    if section in ("power", "frozen") and not header:
        continue
    if section == "frozen":
        continue
    if line.startswith("design ="):
        line = f'design = "{design_copy}"'
    if line.startswith("include ="):
        includes = tomllib.loads(line)["include"]
        includes = [includes] if isinstance(includes, str) else includes
        includes = [path for path in includes if "frozen" not in path]
        line = "include = " + json.dumps(includes)
    lines.append(line)
copy = f"{args.out}/idle.toml"
open(copy, "w").write("\n".join(lines) + "\n")
if "power" not in tomllib.loads(open(copy).read()):
    sys.exit("idle_power: the configuration has no [power] table")

subprocess.run(["signoff", "validate", copy], check=True, stdout=sys.stderr)
log = open(f"{args.out}/run.log", "w")
run = subprocess.run(["signoff", "run", copy, "--only", "power", "-j", str(args.threads), "--out", f"{args.out}/run"],
                     stdout=log, stderr=subprocess.STDOUT)
report = json.load(open(f"{args.out}/run/report.json"))
figures = report.get("figures", {})
if "power_mw" not in figures:
    sys.exit(f"idle_power: no power figure, see {args.out}/run.log")
verdict = open(f"{args.out}/run.log").read().strip().splitlines()[-1]
if not verdict.startswith("SIGNOFF PARTIAL"):
    sys.exit(f"idle_power: {verdict}")
print(f"{figures['power_mw']:.3f}")
