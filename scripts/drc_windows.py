#!/usr/bin/env python3
"""Which DRC windows of the die the sign-off runs drew.

Sign-off cuts the die into windows of about 10 um (27 by 14 on this die) and
runs the deck on a draw of them, each written as a clip of the layout. A
clip's window is found from its via layers and upper metals that span no
more than two windows: each names the window under the centre of its box,
weighted by its number of shapes, and the window with the most weight wins.
The cells' front-end layers reach past the window, and a few shapes of a cell
outside it can come with a clip, which a plain intersection of the boxes
would not survive.
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
# GDS layers of V1 to V8 and M3 to M9; M1 and M2 come with whole cells
WIRING = {21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--changed", help="windows that a change touched, one 'column row ...' line each (changed_windows.py)")
parser.add_argument("runs", nargs="+", help="LABEL=DRC_FOLDER")
arguments = parser.parse_args()

width, height = arguments.die
columns = math.ceil(width / WINDOW_UM)
rows = math.ceil(height / WINDOW_UM)
pitch_x = width / columns
pitch_y = height / rows


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"FAIL {path}: {len(top)} top cells")
    votes = {}
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in WIRING:
            continue
        region = db.Region(top[0].begin_shapes_rec(index))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        if extent.width() > 2 * pitch_x or extent.height() > 2 * pitch_y:
            continue
        column = int((extent.left + extent.right) / 2 // pitch_x)
        row = int((extent.bottom + extent.top) / 2 // pitch_y)
        votes[(column, row)] = votes.get((column, row), 0) + region.count()
    if not votes:
        sys.exit(f"FAIL {path}: no clipped layer gives the window")
    window = max(votes, key=votes.get)
    share = votes[window] / sum(votes.values())
    if not (0 <= window[0] < columns and 0 <= window[1] < rows):
        sys.exit(f"FAIL {path}: window {window} off the die")
    if share < 0.8:
        sys.exit(f"FAIL {path}: window {window} holds only {share:.0%} of the clipped shapes")
    return window


drawn = {}
for run in arguments.runs:
    label, _, folder = run.partition("=")
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit(f"FAIL {label}: no window clips in {folder}")
    windows = set()
    for path in paths:
        window = window_of(path)
        if window in windows:
            sys.exit(f"FAIL {label}: window {window} drawn twice")
        windows.add(window)
    added = len(windows - set().union(*drawn.values())) if drawn else len(windows)
    drawn[label] = windows
    print(f"draw {label}: {len(windows)} windows, {added} not drawn before")

every = set().union(*drawn.values())
print(f"windows {columns * rows} ({columns} by {rows}, {pitch_x:.2f} by {pitch_y:.2f} um)")
print(f"drawn at least once {len(every)}")
never = sorted((row, column) for column in range(columns) for row in range(rows) if (column, row) not in every)
print(f"never drawn {len(never)}")
for row in range(rows):
    missed = [column for line, column in never if line == row]
    print(f"never row {row} (y {row * pitch_y:.2f}-{(row + 1) * pitch_y:.2f}): {len(missed)} windows,"
          f" columns {' '.join(str(column) for column in missed) or 'none'}")

if arguments.changed:
    with open(arguments.changed) as stream:
        changed = {(int(line.split()[0]), int(line.split()[1])) for line in stream if line.strip()}
    missed = sorted(changed - every, key=lambda window: (window[1], window[0]))
    print(f"changed windows {len(changed)}, drawn {len(changed) - len(missed)}, not drawn {len(missed)}")
    for column, row in missed:
        print(f"changed window not drawn: column {column} row {row}")
