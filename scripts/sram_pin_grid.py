# Probe: Metal1 pin shapes of the kit's SRAM layout off the drawing grid
#
#   $PYTHON_EXE scripts/sram_pin_grid.py [GDS]
#
# Reads the kit's layout of RM_IHPSG13_1P_512x64_c2_bm_bist (or the GDS
# given), walks every shape on Metal1 pin (8/2), Metal1 drawing (8/0) and
# Metal2 pin and drawing (10/2, 10/0) through the hierarchy, and counts the
# shapes with a vertex off the kit's drawing grid of 5 nm, by the cell that
# holds them. It is a probe that explains markers, not a check: sign-off
# treats the SRAM as a black box and judges no shape inside it. It exits
# non-zero if the layout or a layer can't be read.

import collections
import os
import sys

import klayout.db as db

GRID_NM = 5
LAYERS = [(8, 2, "Metal1 pin"), (8, 0, "Metal1"), (10, 2, "Metal2 pin"), (10, 0, "Metal2")]


def main():
    if len(sys.argv) > 1:
        path = sys.argv[1]
    else:
        path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds",
                            "RM_IHPSG13_1P_512x64_c2_bm_bist.gds")
    layout = db.Layout()
    layout.read(path)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"sram_pin_grid: database unit {layout.dbu}, expected 0.001")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"sram_pin_grid: {len(tops)} top cells in {path}")
    top = tops[0]
    print(f"sram_pin_grid: {path}, top cell {top.name}, bbox {top.bbox()}")
    for number, datatype, label in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"sram_pin_grid: layer {number}/{datatype} missing")
        shapes = 0
        off = collections.Counter()
        example = {}
        walk = top.begin_shapes_rec(index)
        while not walk.at_end():
            shape = walk.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                shapes += 1
                polygon = shape.polygon.transformed(walk.trans())
                for point in polygon.each_point_hull():
                    if point.x % GRID_NM or point.y % GRID_NM:
                        name = walk.cell().name
                        off[name] += 1
                        example.setdefault(name, (point.x / 1000, point.y / 1000))
                        break
            walk.next()
        total = sum(off.values())
        print(f"{label} ({number}/{datatype}): {shapes} shapes, {total} with a vertex off the {GRID_NM} nm grid")
        for name, count in off.most_common():
            x, y = example[name]
            print(f"  {name}: {count}, first at ({x:.3f}, {y:.3f}) um in the macro")


if __name__ == "__main__":
    main()
