#!/usr/bin/env python3
"""DRC window coverage"""

# Usage: $PYTHON_EXE scripts/drc_windows.py --def LEVEL=FINAL.def ... [--complete LEVEL] LEVEL:NAME=FOLDER ...
# Each folder holds the windowN.gds clips of one sign-off drc draw on LEVEL.

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)
ROUTE_VIAS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)}

# Route vias of a clip reach at most this far past its window. Cell layers are not used, because a clip can hold
# whole cells several microns outside its window.
TOLERANCE_UM = 1.0

# Longest list of uncovered windows that is printed
LISTED = 200

# DEF orientation as a KLayout rotation or mirror code
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}

failures = []


def fail(key, text):
    failures.append(key)
    print(f"FAIL {key}: {text}", flush=True)


class Level:
    def __init__(self, name, path):
        self.name = name
        self.instances = []
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
        if not units or not die:
            raise SystemExit(f"drc_windows: {path} has no units or no rectangular DIEAREA")
        self.units = int(units.group(1))
        self.die = db.Box(*[int(value) for value in die.groups()])
        components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        self.components = components.group(1) if components else ""

        # Lay the windows evenly over the die, ceil(side / 10 um) of them a side
        self.columns = math.ceil(self.die.width() / self.units / WINDOW_UM - 1e-9)
        self.rows = math.ceil(self.die.height() / self.units / WINDOW_UM - 1e-9)
        self.covered = db.Region()
        self.own = set()
        self.from_parents = set()

    def edge_x(self, column):
        return self.die.left + round(column * self.die.width() / self.columns)

    def edge_y(self, row):
        return self.die.bottom + round(row * self.die.height() / self.rows)

    def window_box(self, column, row):
        return db.Box(self.edge_x(column), self.edge_y(row), self.edge_x(column + 1), self.edge_y(row + 1))

    def place(self, masters):
        for entry in self.components.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"\s*(\S+)", entry, re.S)
            if not match or match.group(2) not in masters:
                continue
            name, master, x, y, orientation = match.groups()
            if orientation not in ORIENTATIONS:
                raise SystemExit(f"drc_windows: {self.name}: {name} has no DEF orientation ({orientation})")
            child = masters[master]
            if child.units != self.units:
                raise SystemExit(f"drc_windows: {self.name} and {master} have different DEF units")

            # Turn the master's die, then move its lower left corner onto the placement point
            turn = db.Trans(ORIENTATIONS[orientation], False, 0, 0)
            turned = child.die.transformed(turn)
            placement = db.Trans(db.Vector(int(x) - turned.left, int(y) - turned.bottom)) * turn
            self.instances.append((name, child, placement))
            print(f"drc_windows: {self.name}: {name} is {master} at ({int(x) / self.units:g}, "
                  f"{int(y) / self.units:g}) {orientation}", flush=True)


def clip_window(level, key, path):
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    for number, (layer, datatype) in enumerate(sorted(ROUTE_VIAS | {BOUNDARY})):
        layers.map(db.LayerInfo(layer, datatype), number)
    options.set_layer_map(layers, False)
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != level.name:
        fail(key, f"{path} holds {', '.join(cell.name for cell in tops) or 'no cell'}, not {level.name}")
        return None
    top = tops[0]

    # Hold the clip's boundary to the level's die
    boundary = db.DBox()
    vias = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            boundary += top.dbbox_per_layer(index)
        elif (info.layer, info.datatype) in ROUTE_VIAS:
            vias += top.dbbox_per_layer(index)
    die = level.die.to_dtype(1.0 / level.units)
    if boundary != die:
        fail(key, f"{path} has the boundary {boundary}, not the die of {level.name} {die}")
        return None
    if vias.empty():
        fail(key, f"{path} has no shapes on the route via layers")
        return None

    # Take the window under the vias' centre, and check that the vias stay near it
    centre = vias.center()
    column = min(level.columns - 1, int((centre.x - die.left) / die.width() * level.columns))
    row = min(level.rows - 1, int((centre.y - die.bottom) / die.height() * level.rows))
    window = level.window_box(column, row).to_dtype(1.0 / level.units)
    if not vias.inside(window.enlarged(TOLERANCE_UM, TOLERANCE_UM)):
        fail(key, f"{path} has vias in {vias}, which fit no window of {level.name} (nearest {window})")
        return None
    return column, row


def read_draw(level, name, folder):
    files = glob.glob(os.path.join(folder, "window*.gds"))
    files.sort(key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or -1))
    if not files:
        fail(f"{level.name}:{name}:clips", f"no window clips in {folder}")
        return set()
    windows = set()
    for path in files:
        key = f"{level.name}:{name}:{os.path.basename(path)[:-4]}"
        window = clip_window(level, key, path)
        if window is None:
            continue
        if window in windows:
            fail(key, f"{path} repeats window {window} of the same draw, so the grid is not the deck's")
        windows.add(window)
    new = windows - level.own
    level.own |= windows
    print(f"drc_windows: {level.name}:{name}: {len(files)} clips, {len(windows)} windows, {len(new)} not drawn "
          f"before, {len(level.own)} of {level.columns * level.rows} drawn so far", flush=True)
    return windows


def window_list(windows):
    return " ".join(f"c{column}r{row}" for column, row in sorted(windows, key=lambda window: (window[1], window[0])))


def main():
    parser = argparse.ArgumentParser(description="DRC window coverage")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF")
    parser.add_argument("--complete", action="append", default=[], metavar="LEVEL")
    parser.add_argument("draws", nargs="+", metavar="LEVEL:NAME=FOLDER")
    arguments = parser.parse_args()

    # Read every level's die and its placed partitions
    levels = {}
    for entry in arguments.defs:
        name, path = entry.split("=", 1)
        levels[name] = Level(name, path)
    for name in arguments.complete:
        if name not in levels:
            raise SystemExit(f"drc_windows: no --def for {name}")
    for level in levels.values():
        level.place(levels)
        print(f"drc_windows: {level.name}: {level.columns} x {level.rows} windows of "
              f"{level.die.width() / level.units / level.columns:.3f} x "
              f"{level.die.height() / level.units / level.rows:.3f} um from the die's lower left corner", flush=True)

    # Read every draw's clips
    for entry in arguments.draws:
        label, folder = entry.split("=", 1)
        level_name, name = label.split(":", 1)
        if level_name not in levels:
            raise SystemExit(f"drc_windows: no --def for {level_name}")
        level = levels[level_name]
        windows = read_draw(level, name, folder)
        for column, row in windows:
            level.covered.insert(level.window_box(column, row))

            # Map the window into each partition that it falls on
            for _, child, placement in level.instances:
                part = db.Region(level.window_box(column, row)) & db.Region(child.die.transformed(placement))
                if not part.is_empty():
                    child.covered.insert(part.transformed(placement.inverted()))

    # Count a window as covered only when draws of its own level or of a parent cover all of it
    for level in levels.values():
        level.covered.merge()
        covered = set()
        for column in range(level.columns):
            for row in range(level.rows):
                if (db.Region(level.window_box(column, row)) - level.covered).is_empty():
                    covered.add((column, row))
        level.from_parents = covered - level.own
        total = level.columns * level.rows
        area = (level.covered & db.Region(level.die)).area() / level.die.area()
        print(f"drc_windows: {level.name}: {len(covered)} of {total} windows covered ({len(level.own)} by its own "
              f"draws, {len(level.from_parents)} more by a parent's), {100 * area:.1f}% of the die's area", flush=True)
        missing = {(column, row) for column in range(level.columns) for row in range(level.rows)} - covered
        if 0 < len(missing) <= LISTED:
            print(f"drc_windows: {level.name}: not covered: {window_list(missing)}", flush=True)
        if level.name in arguments.complete and missing:
            fail(f"{level.name}:coverage", f"{len(missing)} of {total} windows are not covered")

    if failures:
        print(f"drc_windows: {len(failures)} failures", flush=True)
        sys.exit(1)
    print("drc_windows: passed", flush=True)


if __name__ == "__main__":
    main()
