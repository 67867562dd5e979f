#!/usr/bin/env python3
# ============================================================================
# move_cell_gds.py : copy of a GDS with one cell instance moved
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", default=r"^INVx1_ASAP7_75t_R$")
    parser.add_argument("--dx-um", type=float, default=0.216)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        print("move_cell_gds: no top cell %s" % args.top)
        return 2

    # The first matching instance in the file's own order, so that the same
    # input always moves the same cell
    chosen = None
    for inst in top.each_inst():
        if re.search(args.cell, inst.cell.name):
            chosen = inst
            break
    if chosen is None:
        print("move_cell_gds: no instance of %s in %s" % (args.cell, args.top))
        return 2
    before = chosen.dcplx_trans
    chosen.dcplx_trans = db.DCplxTrans(db.DVector(args.dx_um, 0)) * before
    layout.update()
    layout.write(args.output)
    print("move_cell_gds: %s at %s moved by %.3f um in x" % (chosen.cell.name, before, args.dx_um))
    return 0


if __name__ == "__main__":
    sys.exit(main())
