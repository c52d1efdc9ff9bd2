# Flat shape counts of a GDS
#
#   $PYTHON_EXE scripts/gds_shapes.py FILE.gds [--top CELL] [--by-class]
#
# Counts the shapes of every layer and datatype as the flat layout holds
# them: each cell's own shapes times the number of its placements under the
# top cell, arrays included, without flattening the layout. --by-class adds
# a table of the same counts by the class of the cell that holds the shapes
# (fill, diodes, standard cells, SRAM macros, the partition's own wiring),
# with the flat count of shapes that repeat another shape of the same cell
# and layer.

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

CLASSES = [
    ("fill", r"^sg13g2_(fill|decap)_"),
    ("diodes", r"^sg13g2_antenna"),
    ("standard cells", r"^sg13g2_"),
    ("SRAM macros", r"^RM_IHPSG13_"),
    ("partition wiring", r"^ubp_part$"),
]

LAYER_NAMES = {
    (1, 0): "Activ", (1, 22): "Activ.filler", (5, 0): "GatPoly",
    (5, 22): "GatPoly.filler", (6, 0): "Cont", (7, 0): "nSD",
    (8, 0): "Metal1", (8, 2): "Metal1.pin", (8, 22): "Metal1.filler",
    (8, 25): "Metal1.text", (8, 29): "Metal1.res", (10, 0): "Metal2", (10, 2): "Metal2.pin",
    (10, 22): "Metal2.filler", (10, 25): "Metal2.text", (10, 29): "Metal2.res", (14, 0): "pSD",
    (16, 0): "DigiBnd",
    (19, 0): "Via1", (25, 0): "SRAM", (28, 0): "SalBlock", (29, 0): "Via2",
    (30, 0): "Metal3", (30, 2): "Metal3.pin", (30, 22): "Metal3.filler",
    (30, 25): "Metal3.text", (30, 29): "Metal3.res", (31, 0): "NWell", (44, 0): "ThickGateOx",
    (46, 0): "PWell", (49, 0): "Via3", (50, 0): "Metal4",
    (50, 2): "Metal4.pin", (50, 22): "Metal4.filler", (50, 25): "Metal4.text",
    (51, 0): "HeatTrans", (63, 0): "TEXT", (66, 0): "Via4", (67, 0): "Metal5",
    (67, 2): "Metal5.pin", (67, 22): "Metal5.filler", (67, 25): "Metal5.text",
    (99, 31): "Recog.diode", (111, 0): "EXTBlock", (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (126, 2): "TopMetal1.pin",
    (126, 22): "TopMetal1.filler", (126, 25): "TopMetal1.text",
    (133, 0): "TopVia2", (134, 0): "TopMetal2", (134, 2): "TopMetal2.pin",
    (134, 22): "TopMetal2.filler", (134, 25): "TopMetal2.text",
    (160, 0): "NoMetFiller", (189, 0): "prBoundary",
}


def own_class(name):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return None


def placements(layout, top):
    # Walk the cells top-down so that every parent's count is final before
    # its children take it. A cell of no class of its own (a via cell, a
    # macro's subcell) takes the class of the cell that places it.
    count = defaultdict(lambda: defaultdict(int))
    entries = defaultdict(int)
    count[top.cell_index()]["top wiring"] = 1
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        for label, times in list(count[index].items()):
            for instance in cell.each_inst():
                child = instance.cell_index
                child_label = own_class(layout.cell(child).name) or label
                count[child][child_label] += times * instance.cell_inst.size()
                if child_label != label:
                    entries[child_label] += times * instance.cell_inst.size()
    flat = {(index, label): times for index, labels in count.items() for label, times in labels.items() if times}
    return flat, entries


def repeats(layout, cell, layer):
    seen = set()
    for shape in cell.shapes(layer).each():
        seen.add(str(shape.text) if shape.is_text() else str(shape.polygon))
    return cell.shapes(layer).size() - len(seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--by-class", action="store_true")
    args = parser.parse_args()

    layout = db.Layout()
    print(f"reading {args.gds}", file=sys.stderr)
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    count, instances = placements(layout, top)

    per_layer = defaultdict(int)
    per_class = defaultdict(lambda: defaultdict(int))
    repeated = defaultdict(int)
    for (index, label), times in count.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer).size()
            if shapes == 0:
                continue
            info = layout.get_info(layer)
            key = (info.layer, info.datatype)
            per_layer[key] += shapes * times
            per_class[label][key] += shapes * times
            if args.by_class:
                repeated[label] += repeats(layout, cell, layer) * times

    print(f"top cell {top.name}, {len({index for index, _ in count})} cells placed")
    print(f"{'layer':>8} {'name':<18} {'flat shapes':>14}")
    for key in sorted(per_layer):
        name = LAYER_NAMES.get(key, "")
        print(f"{key[0]:>4}/{key[1]:<3} {name:<18} {per_layer[key]:>14,}")
    print(f"{'total':<27} {sum(per_layer.values()):>14,}")

    if args.by_class:
        labels = sorted(per_class, key=lambda label: -sum(per_class[label].values()))
        print()
        print(f"{'class':<18} {'placements':>12} {'flat shapes':>14} {'repeated':>12}  largest layers")
        for label in labels:
            layers = sorted(per_class[label].items(), key=lambda item: -item[1])[:4]
            text = ", ".join(f"{LAYER_NAMES.get(key, '%d/%d' % key)} {value:,}" for key, value in layers)
            total = sum(per_class[label].values())
            print(f"{label:<18} {instances.get(label, 0):>12,} {total:>14,} {repeated[label]:>12,}  {text}")


if __name__ == "__main__":
    main()
