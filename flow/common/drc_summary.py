#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", help="folder of the DRC run's report databases")
    parser.add_argument("--expect-tables", type=int, default=1, help="least number of reports")
    options = parser.parse_args()

    reports = sorted(glob.glob(os.path.join(options.run_dir, "*.lyrdb")))
    if len(reports) < options.expect_tables:
        print(f"drc summary: {len(reports)} reports in {options.run_dir}, expected at least {options.expect_tables}")
        return 2

    counts = collections.Counter()
    for path in reports:
        text = open(path, errors="replace").read()
        if "</report-database>" not in text:
            print(f"drc summary: {path} is cut short")
            return 2
        for category in re.findall(r"<item>\s*(?:<tags/>|<tags>[^<]*</tags>)?\s*<category>'?([^<']*)'?</category>", text):
            counts[category] += 1

    print(f"{len(reports)} reports read")
    for category, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:8d}  {category}")
    print(f"drc: {sum(counts.values())} markers in {len(counts)} rules")
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main())
