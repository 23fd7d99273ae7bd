# ============================================================================
# drc_windows.py : which windows of a layout a sign-off drc run covered
# ============================================================================
# Sign-off's drc group runs its deck on a draw of the die's windows, each
# clipped from the layout into drc/windowN.gds with every shape that touches
# it, and its report gives only how many ("the deck ran on 36 of the die's
# 90 windows"). The windows tile the die in columns and rows of at most 10 um
# (90 on the lane, 1092 on the top, which this checks against the report).
# A window is found from the middle of its vertical routing layers' extent
# in x and of its horizontal ones' in y, since shapes reach past it only
# along their own direction. Two windows of one run landing in
# the same tile, or a count that differs from the report, fail the script.
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb

BOUNDARY_LAYER = 235
VERTICAL_LAYERS = {30, 50, 70}      # M3, M5 and M7 in the kit's GDS
HORIZONTAL_LAYERS = {20, 40, 60}    # M2, M4 and M6
WINDOW_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off --out folders")
parser.add_argument("--list", action="store_true", help="print every window's tile")
args = parser.parse_args()


def die_tiles(run):
    with open(os.path.join(run, "report.json")) as file:
        report = json.load(file)
    text = json.dumps(report.get("checks", {}).get("drc", {}))
    match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", text)
    if not match:
        sys.exit(f"drc_windows: {run}/report.json gives no count of drc windows")
    return int(match.group(1)), int(match.group(2))


tiles = {}
for run in args.runs:
    ran, total = die_tiles(run)
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if len(files) != ran:
        sys.exit(f"drc_windows: {run} holds {len(files)} window files, and its report says {ran}")
    found = {}
    grid = None
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        # Each routing layer's shapes come whole, so a vertical layer's
        # shapes reach past the window in y only and a horizontal layer's in
        # x only: the window's centre is the middle of the vertical layers'
        # extent in x and of the horizontal layers' extent in y.
        across = {"x": None, "y": None}
        die = None
        for index in layout.layer_indexes():
            number = layout.get_info(index).layer
            shapes = kdb.Region(top.begin_shapes_rec(index))
            if number == BOUNDARY_LAYER:
                die = shapes.bbox().to_dtype(layout.dbu)
                continue
            axis = "x" if number in VERTICAL_LAYERS else "y" if number in HORIZONTAL_LAYERS else None
            if axis is None or shapes.is_empty():
                continue
            extent = shapes.bbox().to_dtype(layout.dbu)
            span = (extent.left, extent.right) if axis == "x" else (extent.bottom, extent.top)
            old = across[axis]
            across[axis] = span if old is None else (min(old[0], span[0]), max(old[1], span[1]))
        if die is None or across["x"] is None or across["y"] is None:
            sys.exit(f"drc_windows: {path} has no die boundary, or no vertical or horizontal routing")
        centre_x = sum(across["x"]) / 2
        centre_y = sum(across["y"]) / 2
        columns = math.ceil(round(die.width() / WINDOW_UM, 6))
        rows = math.ceil(round(die.height() / WINDOW_UM, 6))
        if columns * rows != total:
            sys.exit(f"drc_windows: {columns} x {rows} tiles of {path} differ from the report's {total}")
        grid = (columns, rows, die.width() / columns, die.height() / rows)
        column = int((centre_x - die.left) // grid[2])
        row = int((centre_y - die.bottom) // grid[3])
        if (column, row) in found:
            sys.exit(f"drc_windows: {path} and {found[(column, row)]} both fall in tile ({column}, {row})")
        found[(column, row)] = os.path.basename(path)
        if args.list:
            print(f"{run} {os.path.basename(path)} column {column} row {row} "
                  f"x {die.left + column * grid[2]:.2f} to {die.left + (column + 1) * grid[2]:.2f} "
                  f"y {die.bottom + row * grid[3]:.2f} to {die.bottom + (row + 1) * grid[3]:.2f} um")
    tiles[run] = set(found)
    columns = sorted({tile[0] for tile in found})
    rows = sorted({tile[1] for tile in found})
    print(f"drc_windows: {run}: {len(found)} of {total} windows ({grid[0]} columns x {grid[1]} rows of "
          f"{grid[2]:.2f} x {grid[3]:.2f} um), in columns {columns[0]} to {columns[-1]} "
          f"({len(columns)} of them) and rows {rows[0]} to {rows[-1]} ({len(rows)} of them)")

runs = list(tiles)
for i, first in enumerate(runs):
    for second in runs[i + 1:]:
        print(f"drc_windows: {first} and {second} share {len(tiles[first] & tiles[second])} windows")
union = set().union(*tiles.values())
print(f"drc_windows: {len(union)} distinct windows in all")
