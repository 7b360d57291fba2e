#!/usr/bin/env python3
"""Bad DRC window clips"""

# Usage: $PYTHON_EXE tests/cases/drc_windows_bad/clips.py FOLDER
# Writes one folder of clips for each fault that scripts/drc_windows.py must report.

import os
import sys

import klayout.db as db

BANK_DIE = db.DBox(0, 0, 129.6, 138.24)
TAG_DIE = db.DBox(0, 0, 217.728, 69.12)


def write_clip(folder, cell_name, die, vias):
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(cell_name)
    top.shapes(layout.layer(235, 0)).insert(die)
    via_layer = layout.layer(21, 0)
    for x, y in vias:
        top.shapes(via_layer).insert(db.DBox(x, y, x + 0.072, y + 0.072))
    path = os.path.join(folder, "window0.gds")
    layout.write(path)
    print(f"clips: {path}")


output = sys.argv[1]

# Draw one good window, so that the bank's coverage is short
write_clip(f"{output}/good", "llc_bank", BANK_DIE, [(1.0, 1.0), (8.5, 8.5)])

# Cut a folder with no clips
os.makedirs(f"{output}/none", exist_ok=True)

# Leave the route via layers empty
write_clip(f"{output}/empty", "llc_bank", BANK_DIE, [])

# Pass the tag partition's clip as the bank's
write_clip(f"{output}/level", "llc_tag", TAG_DIE, [(1.0, 1.0), (8.5, 8.5)])

# Spread the vias over two windows
write_clip(f"{output}/grid", "llc_bank", BANK_DIE, [(3.0, 3.0), (16.0, 8.0)])
