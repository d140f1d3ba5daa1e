#!/usr/bin/env python3
import argparse
import re
import sys

# Words that tie a constraints file to the flow or to an installed tool
FLOW_ONLY = (r"\bsource\b", r"-library\b", r"\$", r"::env\b", r"::rtu_views\b", r"::clock_tree_built\b", r"\binfo\s+exists\b",
             r"\[\s*(file|expr|llength|lindex|at_mean_arrival|mean_clock_arrival)\b", r"^\s*(if|for|foreach|proc|set)\b")
ANYWHERE = (r"/opt/", r"rtu_views", r"clock_tree_built")


def commands(text):
    # Continued lines joined, comments dropped, and names in braces blanked,
    # because pin names hold characters such as $ that mean nothing here.
    joined = re.sub(r"\\\n\s*", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        if line.lstrip().startswith("#") or not line.strip():
            continue
        yield number, re.sub(r"\{[^{}]*\}", "{}", line)


def read_slacks(path, misses):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            side, endpoint, launch, capture, slack = line.split()
            key = (side, endpoint, launch, capture)
            if key in slacks:
                misses.append(f"{path}: {' '.join(key)} listed twice")
            slacks[key] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="constraints written from the session")
    parser.add_argument("--committed", required=True, help="endpoint slacks with the committed constraints")
    parser.add_argument("--written", required=True, help="endpoint slacks with the written constraints")
    parser.add_argument("--limit-ps", type=float, required=True)
    options = parser.parse_args()

    with open(options.sdc) as handle:
        text = handle.read()
    misses = []
    for pattern in ANYWHERE:
        for number, line in enumerate(text.splitlines(), 1):
            if re.search(pattern, line):
                misses.append(f"line {number}: '{pattern}' in '{line.strip()[:80]}'")
    for number, line in commands(text):
        for pattern in FLOW_ONLY:
            if re.search(pattern, line):
                misses.append(f"line {number}: '{pattern}' in '{line.strip()[:80]}'")

    committed = read_slacks(options.committed, misses)
    written = read_slacks(options.written, misses)
    only = sorted(set(committed) ^ set(written))
    if only:
        misses.append(f"{len(only)} endpoints timed by one file only, first {' '.join(only[0])}")
    common = set(committed) & set(written)
    # Equal slacks count as no difference, so that two unbounded ones agree.
    worst = max(((0.0 if written[key] == committed[key] else abs(written[key] - committed[key]) * 1000.0, key)
                 for key in common), default=(0.0, None))
    if not common:
        misses.append("no endpoints timed")
    elif worst[0] > options.limit_ps:
        misses.append(f"slack differs by {worst[0]:.3f} ps at {' '.join(worst[1])}")

    commands_count = sum(1 for _ in commands(text))
    sides = {side: sum(1 for key in common if key[0] == side) for side in ("max", "min")}
    where = f" at {' '.join(worst[1])}" if worst[0] else ""
    print(f"{options.sdc}: {commands_count} commands, {len(common)} endpoint slacks ({sides['max']} max, "
          f"{sides['min']} min) against the committed constraints, worst difference {worst[0]:.3f} ps{where}")
    for miss in misses[:20]:
        print(f"MISS {miss}")
    print(f"stand-alone constraints: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
