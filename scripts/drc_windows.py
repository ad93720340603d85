#!/usr/bin/env python3
"""How many of a die's DRC windows the sign-off command's draws cover together.

The sign-off command runs the DRC deck on a draw of the die's windows, and
``--seed`` draws others. Each draw leaves its windows in its run folder
(drc/window*.gds) and states in its log how many windows it ran and how
many the die has. This reads those files and counts the distinct windows of
all the draws given. A window clipped again in another draw holds the same
shapes, so it is known by the median centre of its clipped layers, to 10
nm; two windows of one draw that share that key stop the script. It
judges nothing about the layout; it only says how much of it the draws have
seen.

    $PYTHON_EXE scripts/drc_windows.py --block vec_part=99.198x72.9 \
        build/review/top_drc_2_d3 build/review/top_drc_3_d3

With --grid COLUMNSxROWS, it also prints a map of the die, north at the
top, with # for a window that a draw covered, taking the die as the first
window's whole extent. A window whose shapes lie to one side of it can land
in its neighbour's cell, so the map is approximate, and the count of
windows that share a cell is printed with it. For the same reason a window
at a block's edge may count on either side of it.

With --block, the windows whose centre lies over a placed instance of that
block (its place read from the first draw's layout/final.def, in N, FN, S
or FS) are counted apart, since the block's own run checks its layout.

Each argument is a draw's run folder, whose drc/ holds the windows and
whose log is the folder's name with ``.log``. A folder without windows, a log without the
window note, or a window with no shapes to place it stops the script with a
non-zero exit.
"""
import argparse
import glob
import os
import re
import statistics
import sys

import klayout.db as db

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
# A window's own shapes are clipped to it; straps, rails and the die
# boundary may reach further, so only small extents place a window.
WINDOW_EXTENT_UM = 15.0
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)


def die_box(path):
    layout = db.Layout()
    layout.read(path)
    return layout.top_cell().dbbox()


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > WINDOW_EXTENT_UM or box.height() > WINDOW_EXTENT_UM:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        sys.exit(f"drc_windows: no clipped shapes place {path}")
    return round(statistics.median(xs), 2), round(statistics.median(ys), 2)


def draw_note(folder):
    log = folder.rstrip("/") + ".log"
    if not os.path.exists(log):
        return None
    match = NOTE.search(open(log).read())
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def block_boxes(folder, blocks):
    def_path = os.path.join(folder, "layout", "final.def")
    if not os.path.exists(def_path):
        sys.exit(f"drc_windows: no {def_path} to place the blocks")
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"drc_windows: no distance units in {def_path}")
    scale = int(units.group(1))
    boxes = []
    for name, master, x, y, orient in PLACED.findall(text):
        if master not in blocks:
            continue
        if orient not in ("N", "FN", "S", "FS"):
            sys.exit(f"drc_windows: {name} stands in {orient}, which this count does not turn")
        width, height = blocks[master]
        boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    if not boxes:
        sys.exit(f"drc_windows: no instance of {sorted(blocks)} in {def_path}")
    return boxes


def block_size(text):
    master, _, size = text.partition("=")
    width, _, height = size.partition("x")
    try:
        return master, (float(width), float(height))
    except ValueError:
        sys.exit(f"drc_windows: --block wants NAME=WIDTHxHEIGHT in um, not {text}")


def grid_size(text):
    columns, _, rows = text.partition("x")
    if not (columns.isdigit() and rows.isdigit()):
        sys.exit(f"drc_windows: --grid wants COLUMNSxROWS, not {text}")
    return int(columns), int(rows)


def print_map(seen, die, columns, rows):
    width = die.width() / columns
    height = die.height() / rows
    covered = {(int((x - die.left) // width), int((y - die.bottom) // height)) for x, y in seen}
    print(f"FIGURE drc_windows_sharing_a_map_cell {len(seen) - len(covered)}")
    for row in reversed(range(rows)):
        print("MAP " + "".join("#" if (column, row) in covered else "." for column in range(columns)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", action="append", default=[], type=block_size)
    parser.add_argument("--grid", type=grid_size)
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    folders = arguments.folders
    seen, die_windows = set(), set()
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"drc_windows: no windows in {folder}/drc")
        note = draw_note(folder)
        if note is None:
            sys.exit(f"drc_windows: no window note in the log of {folder}")
        ran, total = note
        if ran != len(paths):
            sys.exit(f"drc_windows: {folder} ran {ran} windows but holds {len(paths)}")
        die_windows.add(total)
        keys = {window_centre(path) for path in paths}
        if len(keys) != len(paths):
            sys.exit(f"drc_windows: {len(paths) - len(keys)} windows of {folder} share a key with another")
        new = len(keys - seen)
        seen |= keys
        print(f"draw {folder}: {len(paths)} windows, {new} not in an earlier draw")
    if len(die_windows) != 1:
        sys.exit(f"drc_windows: the draws name different window counts {sorted(die_windows)}")
    total = die_windows.pop()
    print(f"FIGURE drc_windows_covered {len(seen)} of {total}")
    if arguments.grid:
        columns, rows = arguments.grid
        if columns * rows != total:
            sys.exit(f"drc_windows: a grid of {columns}x{rows} is not the die's {total} windows")
        first = sorted(glob.glob(os.path.join(folders[0], "drc", "window*.gds")))[0]
        print_map(seen, die_box(first), columns, rows)
    if arguments.block:
        boxes = block_boxes(folders[0], dict(arguments.block))
        over = sum(1 for x, y in seen if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes))
        print(f"FIGURE drc_windows_covered_over_blocks {over}")
        print(f"FIGURE drc_windows_covered_outside_blocks {len(seen) - over}")


if __name__ == "__main__":
    main()
