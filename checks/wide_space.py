"""Space beside wide TopMetal2 lines in the chip's GDS.

The kit's rule TM2.bR (SG13G2 layout rules, TopMetal2) asks for 5.0 um of space beside a TopMetal2
line wider than 5.0 um where the two run side by side for more than 50.0 um. The sign-off's deck run
on this machine reports no marker for it, so this check measures it: the drawn TopMetal2 of the top
cell and everything below it is merged, every pair of facing edges closer than 5.0 um over a
projected run of more than 50.0 um is taken, and a pair fails where one of its edges runs along a
part of a line wider than 5.0 um for more than 50.0 um. Each failing pair is printed with its
centre, and the check fails on any of them, on a missing file or top cell, and on a layout with no
TopMetal2.
"""

import argparse
import sys

import klayout.db as db

LAYER = (134, 0)        # TopMetal2, drawing
WIDTH_UM = 5.0          # a line wider than this is wide
SPACE_UM = 5.0          # least space beside it
RUN_UM = 50.0           # over a parallel run longer than this


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds} has no cell {args.top}")
    layer = layout.find_layer(*LAYER)
    if layer is None:
        sys.exit(f"{args.gds} has no layer {LAYER[0]}/{LAYER[1]}")
    dbu = layout.dbu

    def units(microns):
        return int(round(microns / dbu))

    metal = db.Region(top.begin_shapes_rec(layer)).merged()
    if metal.is_empty():
        sys.exit(f"{args.gds}: no TopMetal2 in {args.top}")
    # Shrinking by half the width and growing back keeps the parts wider than WIDTH_UM.
    wide = metal.sized(-units(WIDTH_UM / 2)).sized(units(WIDTH_UM / 2)) & metal
    wide_edges = wide.edges()
    run = units(RUN_UM) + 1
    pairs = metal.space_check(units(SPACE_UM), False, db.Metrics.Projection, None, run, None)

    failed = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            along = db.Edges([edge]) & wide_edges
            if along.length() >= run:
                failed.append(pair)
                break
    print(f"TopMetal2: {metal.count()} merged shapes, {wide.count()} wide parts, "
          f"{pairs.count()} facing pairs under {SPACE_UM} um over more than {RUN_UM} um")
    for pair in failed:
        centre = pair.bbox().center()
        print(f"TM2.bR: space {pair.distance() * dbu:.3f} um at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f}), "
              f"edges {pair.first.transformed(db.CplxTrans(dbu))} and {pair.second.transformed(db.CplxTrans(dbu))}")
    print(f"TM2.bR: {len(failed)} pairs fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
