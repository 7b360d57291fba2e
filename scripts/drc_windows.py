#!/usr/bin/env python3
"""DRC window coverage"""

# Usage: $PYTHON_EXE scripts/drc_windows.py NAME=FOLDER ... (each folder holds a sign-off run's windowN.gds clips)

import glob
import sys

import klayout.db as db

DIE_WIDTH = 808.704
DIE_HEIGHT = 151.2
COLUMNS = 72
ROWS = 18
LAYERS = {(11, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (88, 0)}


def window_cells(folder):
    files = sorted(glob.glob(f"{folder}/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window clips in {folder}")
    cells = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cells()[0]

        # Take the smallest extent among the via and lower metal layers as the window
        boxes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            box = top.dbbox_per_layer(index)
            if (info.layer, info.datatype) in LAYERS and not box.empty():
                boxes.append(box)
        if not boxes:
            sys.exit(f"drc_windows: {path} has no shapes on the window layers")
        box = min(boxes, key=lambda b: b.area())
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        cells.add((min(COLUMNS - 1, int(x / DIE_WIDTH * COLUMNS)), min(ROWS - 1, int(y / DIE_HEIGHT * ROWS))))
    print(f"drc_windows: {folder}: {len(files)} windows in {len(cells)} cells")
    return cells


def main():
    draws = {}
    for argument in sys.argv[1:]:
        name, folder = argument.split("=", 1)
        draws[name] = window_cells(folder)
    names = list(draws)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            common = len(draws[names[first]] & draws[names[second]])
            print(f"drc_windows: {names[first]} and {names[second]} share {common} cells")
    union = set().union(*draws.values())
    print(f"drc_windows: {len(union)} of {COLUMNS * ROWS} cells covered together")


if __name__ == "__main__":
    main()
