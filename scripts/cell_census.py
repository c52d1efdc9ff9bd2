# Cell census of layout databases
#
#   openroad -no_init -python -exit scripts/cell_census.py A.odb [B.odb ...]
#
# Counts the placed standard cells of each database by class, without fill,
# decap and antenna diodes, which the floorplan chapter and the README count
# apart, and prints the cell area and utilization that the derivations use.

import re
import sys

import odb

CLASSES = [
    ("fill", r"sg13g2_(fill|decap)_"),
    ("diodes", r"sg13g2_antenna"),
    ("ties", r"sg13g2_tie(hi|lo)"),
    ("flops", r"sg13g2_s?df"),
    ("clock gates", r"sg13g2_s?lgcp"),
    ("buffers", r"sg13g2_(buf|dlygate)"),
    ("inverters", r"sg13g2_inv"),
]


def census(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    counts = {name: 0 for name, _ in CLASSES}
    counts["logic"] = 0
    macros = 0
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        if master.isBlock():
            macros += 1
            macro_area += area
            continue
        kind = next((name for name, pattern in CLASSES if re.match(pattern, master.getName())), "logic")
        counts[kind] += 1
        if kind != "fill":
            cell_area += area
    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / units / units
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    cells = sum(counts.values()) - counts["fill"] - counts["diodes"]
    print(f"census {path}")
    print(f"  cells without fill and diodes: {cells}")
    for name, _ in CLASSES:
        print(f"  {name}: {counts[name]}")
    print(f"  other logic: {counts['logic']}")
    print(f"  macros: {macros}")
    print(f"  standard-cell area, diodes included: {cell_area:.0f} um2")
    print(f"  macro area: {macro_area:.0f} um2")
    if core_area > 0:
        print(f"  core area: {core_area:.0f} um2")
        print(f"  utilization: {100.0 * (cell_area + macro_area) / core_area:.1f}%")
        print(f"  row area: {row_area:.0f} um2, of which the standard cells take {100.0 * cell_area / row_area:.1f}%")
    else:
        print("  core area: none before the floorplan")


if len(sys.argv) < 2:
    print("usage: cell_census.py DATABASE.odb [...]")
    sys.exit(1)
for database_path in sys.argv[1:]:
    census(database_path)
