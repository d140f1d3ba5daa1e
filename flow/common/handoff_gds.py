#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", action="append", default=[], help="cell that must hold shapes")
    options = parser.parse_args()

    layout = kdb.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        print(f"{options.gds}: no cell {options.top}")
        return 1

    # Shapes of a cell with those of every cell placed in it, flattened
    flat = {}

    def shapes(cell):
        if cell.cell_index() not in flat:
            own = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            below = sum(instance.size() * shapes(layout.cell(instance.cell_index)) for instance in cell.each_inst())
            flat[cell.cell_index()] = own + below
        return flat[cell.cell_index()]

    misses = []
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    for name in options.cell:
        cell = layout.cell(name)
        if cell is None:
            misses.append(f"no cell {name}")
            continue
        own = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"  {name}: {own} shapes of its own, {shapes(cell)} flattened, placed {placed.get(name, 0)} times "
              f"in {options.top}")
        if own == 0:
            misses.append(f"cell {name} has no shapes of its own")
        if placed.get(name, 0) == 0:
            misses.append(f"cell {name} is not placed in {options.top}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{options.gds} ({options.top}): {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
