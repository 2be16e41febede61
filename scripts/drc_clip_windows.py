#!/usr/bin/env python3
"""Windows of a sign-off DRC draw, read from its clips as soon as they are written

Usage: drc_clip_windows.py GDS RUN_FOLDER

GDS is the layout that the draw checks (its outline gives the window grid, as in drc_windows.py).
Each clip RUN_FOLDER/drc/windowN.gds holds every shape that touches its window grown by 0.6 um, so
the box of its via shapes (V1 to V6, small shapes) is the window with that margin, and its centre
lies in the window. The script prints the number of clips, the number of distinct windows and their
names, and fails on a clip whose via box is empty or larger than a window grown by the margin and
1 um on each side (a via that touches the margin may reach that far), or on two clips of one window. It serves to choose which draws to run in full; drc_windows.py judges
the draws that ran.
"""

import glob
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import MARGIN_UM, TAP_UM, Grid, name  # noqa: E402

VIA_LAYERS = (21, 25, 35, 45, 55, 65)


def fail(reason):
    print(f"drc clip windows: FAIL, {reason}", flush=True)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: drc_clip_windows.py GDS RUN_FOLDER")
    gds, folder = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds)
    grid = Grid(layout.top_cell().dbbox())
    width, height = grid.xs[1] - grid.xs[0], grid.ys[1] - grid.ys[0]
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        fail(f"no clip in {folder}/drc")
    found = {}
    for path in clips:
        clip = db.Layout()
        clip.read(path)
        box = db.DBox()
        for number in VIA_LAYERS:
            index = clip.find_layer(number, 0)
            if index is not None:
                box += clip.top_cell().dbbox_per_layer(index)
        reach = 2 * (MARGIN_UM + TAP_UM)
        if box.empty() or box.width() > width + reach or box.height() > height + reach:
            fail(f"{path}: via box {box} is not one window of {width:.3f} x {height:.3f} um with its margin")
        centre = box.center()
        column = min(int((centre.x - grid.xs[0]) // width), grid.columns - 1)
        line = min(int((centre.y - grid.ys[0]) // height), grid.lines - 1)
        window = name(column, line)
        if window in found:
            fail(f"{path} and {found[window]} both clip {window}")
        found[window] = path
    print(len(clips), len(found), " ".join(sorted(found)), flush=True)


if __name__ == "__main__":
    main()
