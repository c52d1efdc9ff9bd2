#!/usr/bin/env python3
# Doctored TopMetal2 case

import sys
from pathlib import Path

import klayout.db as db

# TopMetal2 drawing layer of the kit's layer map
TOPMETAL2 = (134, 0)


def main():
    target = Path(sys.argv[1])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_bad")
    layer = layout.layer(*TOPMETAL2)

    # two 16 um straps 4 um apart over 200 um, as the block's straps stood
    # before the rule was met, and a pair 6 um apart that must pass
    for bottom in (0.0, 20.0, 100.0, 122.0):
        top.shapes(layer).insert(db.DBox(0.0, bottom, 200.0, bottom + 16.0))

    target.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(target))
    print(f"tm2_bad: wrote {target}")


if __name__ == "__main__":
    main()
