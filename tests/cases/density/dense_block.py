#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# dense_block.py  Bad block GDS for the density check
# ------------------------------------------------------------------------------
"""Usage: dense_block.py GDS

Writes a 1000 x 1000 um block named rake whose Metal3 is one plate of
900 x 900 um without a slit. It covers 81% of the block and 88% of the
800 um window at the origin, above the 60% global and 75% window maxima.
A Metal4 plate of 100 x 100 um holds one slit of 1 x 1 um, far below the
6% slit density. The outline is drawn on 189/4, where the flow's GDS has it.
"""

import sys

import klayout.db as db

OUTLINE = (189, 4)
METAL3  = (30, 0)
METAL4  = (50, 0)
SLIT4   = (50, 24)


def main(arguments):
    if len(arguments) != 1:
        print(__doc__.strip(), file=sys.stderr)
        return 2

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rake")
    top.shapes(layout.layer(*OUTLINE)).insert(db.DBox(0, 0, 1000, 1000))
    top.shapes(layout.layer(*METAL3)).insert(db.DBox(50, 50, 950, 950))
    top.shapes(layout.layer(*METAL4)).insert(db.DBox(100, 100, 200, 200))
    top.shapes(layout.layer(*SLIT4)).insert(db.DBox(149.5, 149.5, 150.5, 150.5))
    layout.write(arguments[0])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
