# Partition GDS for the block's merge
#
#   $PYTHON_EXE flow/laredo_ubp/part_gds.py SOURCE.gds TARGET.gds
#
# The partition's GDS carries its own copies of the kit's cells, and the
# block's merge adds their shapes to the kit's cells of the same name, so
# every library cell of the block held its shapes twice (run D1). The copy
# for the merge keeps the partition's own cells under new names and leaves
# the kit's cells empty, for the kit's GDS to fill once.

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
emptied = 0
renamed = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith(("sg13g2_", "RM_IHPSG13_")):
        cell.clear()
        emptied += 1
    else:
        cell.name = f"{top.name}_{cell.name}"
        renamed += 1
if emptied == 0:
    sys.exit(f"part gds: no kit cell found in {source}")
layout.write(target)
print(f"part gds: {emptied} kit cells emptied, {renamed} cells of {top.name} renamed, written to {target}")
