#!/usr/bin/env python3
"""Compare the record's rows with the figures of each configuration's run."""
import argparse
import csv
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("runs", nargs="+", help="NAME=REPORT_JSON")
    args = parser.parse_args()

    rows = {}
    with open(args.record, newline="") as handle:
        for row in csv.DictReader(handle):
            rows.setdefault(row["name"], {})[row["figure"]] = row["value"]

    faults = []
    for run in args.runs:
        name, _, path = run.partition("=")
        try:
            with open(path) as handle:
                figures = json.load(handle)["figures"]
        except (OSError, KeyError, ValueError) as error:
            faults.append(f"{name}: no figures in {path} ({error})")
            continue
        recorded = rows.get(name)
        if not recorded:
            faults.append(f"{name}: no rows in {args.record}")
            continue
        for figure, text in recorded.items():
            if figure not in figures:
                faults.append(f"{name}: {figure} is recorded but not in the run's report")
                continue
            value = float(figures[figure])
            if not math.isclose(float(text), value, rel_tol=1e-5, abs_tol=1e-9):
                faults.append(f"{name}: {figure} recorded {text}, run {value:g}")
        print(f"{name}: {len(recorded)} recorded figures checked")

    for fault in faults:
        print(f"RECORD FAIL {fault}")
    if faults:
        return 1
    print(f"RECORD PASS {len(args.runs)} configurations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
