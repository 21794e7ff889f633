#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : windows of the die that DRC draws reached
# ============================================================================

# Each sign-off drc folder holds one clipped GDS a window. A window is told
# by the median centre of the layers clipped to it, on the die's grid of
# windows. Layers that the clip leaves whole (the die boundary and the
# supply straps above M4) are skipped by their size.

import argparse
import collections
import glob
import statistics
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--width", type=float, required=True)
parser.add_argument("--height", type=float, required=True)
parser.add_argument("--columns", type=int, required=True)
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("--clip-max", type=float, default=40.0)
parser.add_argument("folders", nargs="+")
args = parser.parse_args()

column_width = args.width / args.columns
row_height = args.height / args.rows


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > args.clip_max or box.height() > args.clip_max:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        sys.exit(f"drc_windows: no clipped layer in {path}")
    return (int(statistics.median(xs) // column_width),
            int(statistics.median(ys) // row_height))


# Windows of each draw
draws = {}
for folder in args.folders:
    files = sorted(glob.glob(f"{folder}/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    windows = {window_of(path) for path in files}
    if len(windows) != len(files):
        sys.exit(f"drc_windows: {len(files)} files in {folder} give {len(windows)} windows")
    draws[folder] = windows
    print(f"{folder}: {len(windows)} windows")

# Reach of all draws
reached = set().union(*draws.values())
counts = collections.Counter(w for windows in draws.values() for w in windows)
print(f"reached {len(reached)} of {args.columns * args.rows}")
print(f"in every draw {sum(1 for n in counts.values() if n == len(draws))}")
for column in range(args.columns):
    hits = sum(1 for w in reached if w[0] == column)
    print(f"column {column:2d}  {hits:3d} of {args.rows}")
