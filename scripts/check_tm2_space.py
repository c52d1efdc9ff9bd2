#!/usr/bin/env python3
# TopMetal2 space beside wide lines

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

# the kit's rule TM2.bR, in um
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
SHOWN = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the GDS has more than one")
    args = parser.parse_args()

    # read TopMetal2 alone
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        print(f"tm2 space: cannot read {args.gds}: {error}")
        return 2
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"tm2 space: no top cell {args.top or ''} in {args.gds}")
        return 2
    print(f"tm2 space: {args.gds}, top cell {top.name}")

    # merge every TopMetal2 shape under the top cell
    layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if layer is None:
        print("tm2 space: FAIL, the layout has no TopMetal2")
        return 2
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print("tm2 space: FAIL, the layout has no TopMetal2")
        return 2
    print(f"tm2 space: {metal.count()} merged TopMetal2 polygons")

    # The kit's deck takes the same pairs with shielding on, where the wide
    # copy of a line shields its own edge, so it reports no pair of two wide
    # lines. Shielding is off here.
    half = db.DBox(0, 0, WIDE / 2, 0).to_itype(layout.dbu).right
    wide = metal.sized(-half).sized(half)
    space = db.DBox(0, 0, SPACE, 0).to_itype(layout.dbu).right
    run = db.DBox(0, 0, RUN, 0).to_itype(layout.dbu).right + 1
    pairs = metal.separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None, False)
    markers = pairs.polygons().merged()

    print(f"tm2 space: {wide.count()} polygons wider than {WIDE:g} um; places with less than "
          f"{SPACE:g} um beside them over more than {RUN:g} um: {markers.count()}")
    for polygon in list(markers.each())[:SHOWN]:
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"  TM2.bR at ({box.center().x:.2f}, {box.center().y:.2f}), "
              f"{box.width():.2f} x {box.height():.2f} um")
    if markers.count() > SHOWN:
        print(f"  and {markers.count() - SHOWN} more")
    if markers.count():
        print("tm2 space: FAIL")
        return 1
    print("tm2 space: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
