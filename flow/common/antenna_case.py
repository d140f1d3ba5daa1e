#!/usr/bin/env python3
"""Write a small layout for the antenna checks' self-test.

Two sg13g2_inv_1 from the kit's cell library: the driver's output climbs to
Metal3 at once, runs 20 um there, and comes down onto a Metal2 plate, 1 um
wide and PLATE um long, that ends on the load's input. While Metal2 is
etched the plate holds the load's gate and no diffusion: a plate of 60 um
(about 80 um2 against a gate of 0.24 um2) breaks the unprotected ratio of
200, one of 5 um does not.

Usage: antenna_case.py OUT.gds PLATE_UM   (top cell antenna_case)
"""
import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    out, plate = sys.argv[1], float(sys.argv[2])
    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(library)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        print(f"antenna_case: no sg13g2_inv_1 in {library}")
        return 2
    top = layout.create_cell("antenna_case")
    metal1, via1, metal2, via2, metal3 = (layout.layer(number, 0) for number in (8, 19, 10, 29, 30))
    dbu = layout.dbu

    def rect(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))

    def cut(layer, x, y):
        rect(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)

    load_x = 40.0 + plate
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(round(load_x / dbu), 0)))
    # driver output Y (Metal1 at x 0.855 to 1.085) up to Metal3
    cut(via1, 0.97, 2.0)
    rect(metal2, 0.72, 1.75, 1.22, 2.25)
    cut(via2, 0.97, 2.0)
    rect(metal3, 0.72, 1.75, 20.25, 2.25)
    # down again onto the plate, which ends on the load's input A
    cut(via2, 20.0, 2.0)
    rect(metal2, 19.75, 1.2, load_x + 0.7, 2.25)
    cut(via1, load_x + 0.467, 1.685)
    rect(metal1, load_x + 0.31, 1.52, load_x + 0.625, 1.85)
    # only the inverter stays of the library
    for cell in [cell for cell in layout.top_cells() if cell.name != "antenna_case"]:
        layout.prune_cell(cell.cell_index(), -1)
    layout.write(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
