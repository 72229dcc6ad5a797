"""Lists the windows that sign-off DRC runs of one layout have drawn, and counts the distinct ones.

Each run folder holds windowN.gds, a clip of the layout. A clip also holds the cells and wires
that reach into its window, so it is named by the column and row of the die's grid that holds
the median place of its V1 cuts.
"""
import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--columns", type=int, default=20)
parser.add_argument("--rows", type=int, default=13)
parser.add_argument("--layer", type=int, default=25, help="GDS layer that marks a window's cells (V1)")
parser.add_argument("--list", help="file that gets each run's windows, one run a line")
parser.add_argument("--unchecked", help="file that gets the windows that no run drew")
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
args = parser.parse_args()

seen = {}
listing = []
for run in args.runs:
    files = sorted(glob.glob(os.path.join(run, "window*.gds")))
    if not files:
        sys.exit(f"FAIL: no window clips in {run}")
    windows = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        die = top.dbbox()
        shapes = db.Region(top.begin_shapes_rec(layout.layer(args.layer, 0))).merged()
        if shapes.is_empty():
            sys.exit(f"FAIL: {name} has no shape on layer {args.layer}")
        centres = [(shape.bbox().center().x, shape.bbox().center().y) for shape in shapes.each()]
        middle_x = sorted(x for x, _ in centres)[len(centres) // 2] * layout.dbu
        middle_y = sorted(y for _, y in centres)[len(centres) // 2] * layout.dbu
        column = int((middle_x - die.left) / die.width() * args.columns)
        row = int((middle_y - die.bottom) / die.height() * args.rows)
        windows.add((column, row))
    if len(windows) != len(files):
        sys.exit(f"FAIL: {run}: {len(files)} clips map to {len(windows)} grid windows")
    for window in windows:
        seen.setdefault(window, []).append(run)
    print(f"{run}: {len(windows)} windows")
    listing.append(f"{run} " + " ".join(f"{c},{r}" for c, r in sorted(windows)))

print(f"distinct windows: {len(seen)} of {args.columns * args.rows}")
if args.list:
    with open(args.list, "w") as out:
        out.write("\n".join(listing) + "\n")
if args.unchecked:
    with open(args.unchecked, "w") as out:
        for column in range(args.columns):
            for row in range(args.rows):
                if (column, row) not in seen:
                    out.write(f"{column},{row}\n")
