#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report databases of the DRC run")
    options = parser.parse_args()

    reports = sorted(set(options.reports))
    missing = [path for path in reports if not os.path.isfile(path)]
    if missing:
        print(f"drc summary: no report {' '.join(missing)}")
        return 2

    counts = collections.Counter()
    for path in reports:
        text = open(path, errors="replace").read()
        if "</report-database>" not in text:
            print(f"drc summary: {path} is cut short")
            return 2
        for item in re.findall(r"<item>(.*?)</item>", text, re.S):
            category = re.search(r"<category>'?([^<']*)'?</category>", item)
            if not category:
                print(f"drc summary: an item of {path} has no rule")
                return 2
            counts[category.group(1)] += 1

    print(f"{len(reports)} reports read")
    for category, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:8d}  {category}")
    print(f"drc: {sum(counts.values())} markers in {len(counts)} rules")
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main())
