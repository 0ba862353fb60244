#!/usr/bin/env python3
import sys

import klayout.db as db

# one window per edge over its VDD and VSS pads, their straps and the core ring (um)
WINDOWS = {
    "south": (1150, 0, 1520, 420),
    "west": (0, 1200, 420, 1470),
    "north": (1200, 2250, 1470, 2670),
    "east": (2250, 1400, 2670, 1670),
}

source, folder = sys.argv[1:3]
for name, corners in WINDOWS.items():
    layout = db.Layout()
    layout.read(source)
    top = layout.cell("carillon_exc")
    if top is None:
        sys.exit(f"no cell carillon_exc in {source}")
    clip = layout.clip(top.cell_index(), db.DBox(*corners))
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell("carillon_exc").copy_tree(layout.cell(clip))
    result.write(f"{folder}/{name}.gds")
    print(f"{folder}/{name}.gds: {corners} um")
