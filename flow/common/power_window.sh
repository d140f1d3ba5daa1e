#!/usr/bin/env bash
# Power of a sign-off configuration over another window of its workload run.
# Usage: power_window.sh [--no-run] CONFIG FROM TO OUTDIR
# FROM and TO are times in ns or names of figures that the bench prints.
set -euo pipefail

run=1
if [[ ${1:-} == --no-run ]]; then
    run=0
    shift
fi
if [[ $# -ne 4 ]]; then
    echo "usage: $0 [--no-run] CONFIG FROM TO OUTDIR" >&2
    exit 2
fi
config=$1
from=$2
to=$3
outdir=$4

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$outdir"
copy="$outdir/$(basename "$config")"

# Write the copy with the new window. The frozen table only serves the
# frozen check, and its start database need not exist any more, so it goes.
python3 - "$config" "$from" "$to" "$copy" <<'EOF'
import json
import re
import sys
import tomllib

source, start, end, copy = sys.argv[1:]
text = open(source).read()
original = tomllib.loads(text)


def value(word):
    try:
        float(word)
        return word
    except ValueError:
        return json.dumps(word)


lines = text.splitlines()
out = []
section = None
seen = set()
for line in lines:
    header = re.match(r"\s*\[+([^\]]+)\]+\s*(#.*)?$", line)
    if header:
        if section == "power":
            out.extend(f"{key} = {value(word)}" for key, word in (("from_ns", start), ("to_ns", end)) if key not in seen)
        section = header.group(1).strip()
    key = re.match(r"\s*(from_ns|to_ns)\s*=", line)
    if section == "frozen" and not re.match(r"\s*(#.*)?$", line):
        continue
    if section == "power" and key:
        seen.add(key.group(1))
        line = f"{key.group(1)} = {value(start if key.group(1) == 'from_ns' else end)}"
    out.append(line)
if section == "power":
    out.extend(f"{key} = {value(word)}" for key, word in (("from_ns", start), ("to_ns", end)) if key not in seen)
if "power" not in original:
    out += ["", "[power]", f"from_ns = {value(start)}", f"to_ns = {value(end)}"]
text = "\n".join(out) + "\n"

includes = original.get("include", [])
includes = [includes] if isinstance(includes, str) else includes
kept = []
for path in includes:
    included = tomllib.load(open(path, "rb"))
    if set(included) == {"frozen"}:
        continue
    if "frozen" in included:
        sys.exit(f"power_window: {path} holds more than the frozen table")
    kept.append(path)
if kept != includes:
    listed = json.dumps(kept[0]) if len(kept) == 1 else json.dumps(kept)
    text, count = re.subn(r"(?m)^include\s*=.*$", f"include = {listed}", text, count=1)
    if count != 1:
        sys.exit("power_window: could not rewrite the include line")

changed = tomllib.loads(text)
expected = dict(original)
expected.pop("frozen", None)
if kept != includes:
    expected["include"] = kept[0] if len(kept) == 1 else kept
power = dict(expected.get("power", {}))
for key, word in (("from_ns", start), ("to_ns", end)):
    power[key] = tomllib.loads(f"x = {value(word)}")["x"]
expected["power"] = power
if changed != expected:
    sys.exit("power_window: the copy differs from the configuration by more than the window")
open(copy, "w").write(text)
EOF

signoff validate "$copy"

# The window must be printed by the bench that the configuration runs.
python3 - "$copy" "$from" "$to" <<'EOF'
import json
import sys
import tomllib

copy, *names = sys.argv[1:]
design = json.load(open(tomllib.load(open(copy, "rb"))["design"]))
sources = "".join(open(path).read() for path in design["bench"]["files"])
for name in names:
    try:
        float(name)
    except ValueError:
        if f"FIGURE {name} " not in sources:
            sys.exit(f"power_window: no bench file of {design['top']} prints FIGURE {name}")
EOF

if [[ $run -eq 0 ]]; then
    echo "$copy written; run with: signoff run $copy --only power -j 2 --out $outdir/run"
    exit 0
fi

status=0
signoff run "$copy" --only power -j 2 --out "$outdir/run" > "$outdir/run.log" 2>&1 || status=$?
tail -n 3 "$outdir/run.log"
if [[ $status -ne 0 ]]; then
    echo "power_window: the sign-off run failed (exit $status), see $outdir/run.log" >&2
    exit 1
fi

python3 - "$outdir/run/report.json" "$from" "$to" <<'EOF'
import json
import sys

path, start, end = sys.argv[1:]
report = json.load(open(path))
figures = report["figures"]
if "power_mw" not in figures:
    sys.exit(f"power_window: {path} has no power_mw")
window = [figures.get(f"bench_{name}", name) for name in (start, end)]
print(f"power_mw {figures['power_mw']:.3f} over {window[0]} to {window[1]} ns "
      f"(workload_ns {figures.get('workload_ns', 'missing')})")
EOF
