#!/usr/bin/env python3
"""Writes the bad case of check_antenna.py: an inverter input on 600 um of
Metal2 whose diode joins only through Metal3.

The kit's antenna deck counts that diode and passes the net. When Metal2 is
etched the diode is not yet connected, so the stricter reading must flag
Ant.b at Metal2. The cells are referenced from the kit's library at run time.
"""

import argparse
import os
import sys

import klayout.db as db

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def um_box(layout, x1, y1, x2, y2):
    scale = 1.0 / layout.dbu
    return db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="output GDS")
    parser.add_argument("--top", default="antenna_late_diode")
    args = parser.parse_args()

    cells_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(cells_gds)
    inverter, diode = layout.cell("sg13g2_inv_1"), layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        sys.exit(f"sg13g2_inv_1 or sg13g2_antennanp is missing in {cells_gds}")

    top = layout.create_cell(args.top)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    diode_x = 20.0
    top.insert(db.CellInstArray(diode.cell_index(), db.Trans(round(diode_x / layout.dbu), 0)))
    shapes = lambda layer: top.shapes(layout.layer(*layer))

    # Inverter input A (Metal1 pin at 0.31..0.625, 1.52..1.85) up to Metal2
    shapes(VIA1).insert(um_box(layout, 0.37, 1.59, 0.56, 1.78))
    shapes(METAL2).insert(um_box(layout, 0.365, 1.585, 0.565, 601.0))

    # Metal2 to Metal3 at the far end, back down beside the diode
    shapes(VIA2).insert(um_box(layout, 0.37, 600.7, 0.56, 600.89))
    shapes(METAL3).insert(um_box(layout, 0.365, 600.6, diode_x + 0.85, 601.0))
    shapes(VIA2).insert(um_box(layout, diode_x + 0.63, 600.7, diode_x + 0.82, 600.89))
    shapes(METAL2).insert(um_box(layout, diode_x + 0.625, 0.7, diode_x + 0.825, 601.0))

    # Diode pin A (Metal1 at 0.405..1.05, 0.57..1.16) from Metal2
    shapes(VIA1).insert(um_box(layout, diode_x + 0.63, 0.77, diode_x + 0.82, 0.96))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(args.gds, options)


if __name__ == "__main__":
    main()
