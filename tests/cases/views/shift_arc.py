#!/usr/bin/env python3
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced group")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--table", required=True, help="cell_rise, rise_constraint and so on")
    parser.add_argument("--shift-ps", type=float, required=True)
    parser.add_argument("--from-row", type=int, default=0, help="shift only this row of the table and those after")
    options = parser.parse_args()

    with open(options.view) as handle:
        text = handle.read()
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(options.pin), text)
    if not pin:
        sys.exit(f"{options.view}: no pin {options.pin}")
    pin_end = group_end(text, pin.start())

    # The late group of the arc, which has no sdf_cond
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:pin_end]):
        if timing.start() < pin.start():
            continue
        end = group_end(text, timing.start())
        body = text[timing.start():end]
        if (f'related_pin : "{options.related}"' in body and f"timing_type : {options.timing_type};" in body
                and "sdf_cond" not in body):
            break
    else:
        sys.exit(f"{options.view}: no late {options.timing_type} arc of {options.pin} from {options.related}")
    table = re.search(r"\b%s\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;" % options.table, body, re.S)
    if not table:
        sys.exit(f"{options.view}: no {options.table} in that arc")

    shift = options.shift_ps / 1000.0
    rows = list(re.finditer(r'"([^"]*)"', table.group(1)))
    if len(rows) <= options.from_row:
        sys.exit(f"{options.view}: the table has {len(rows)} rows")
    values = table.group(1)
    for row in reversed(rows[options.from_row:]):
        shifted = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:g}", row.group(1))
        values = values[:row.start(1)] + shifted + values[row.end(1):]
    start = timing.start() + table.start(1)
    sys.stdout.write(text[:start] + values + text[timing.start() + table.end(1):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
