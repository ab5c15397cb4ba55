#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_windows.py : which DRC windows of a die a set of sign-off draws covered
# -----------------------------------------------------------------------------
# Usage: drc_windows.py DIE_W_UM DIE_H_UM COLUMNS ROWS FOLDER [FOLDER ...]
# Each FOLDER is the --out folder of a sign-off run that ran drc; its
# drc/window*.gds files are the windows that the run checked. The script
# prints the windows of each draw and of their union, then each window that
# no draw holds. It judges nothing.
#
# A window file holds every shape that touches the window grown by a margin,
# whole. The window's centre therefore lies midway between the shapes' least
# right edge and greatest left edge (and likewise in y). The 20 most extreme
# edges are skipped, because the file also holds the tap cell nearest to the
# window, which may lie outside it.
import glob
import sys

import klayout.db as db

SKIP = 20


def window_of(path, pitch_x, pitch_y, columns, rows):
    """(column, row) of the window that one window file was cut for."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    lefts, rights, bottoms, tops = [], [], [], []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            lefts.append(box.left * layout.dbu)
            rights.append(box.right * layout.dbu)
            bottoms.append(box.bottom * layout.dbu)
            tops.append(box.top * layout.dbu)
    if len(lefts) <= 2 * SKIP:
        raise SystemExit(f"FAIL {path}: {len(lefts)} shapes, too few to place the window")
    for edges in (lefts, rights, bottoms, tops):
        edges.sort()
    centre_x = (rights[SKIP] + lefts[-SKIP - 1]) / 2
    centre_y = (tops[SKIP] + bottoms[-SKIP - 1]) / 2
    column = min(int(centre_x // pitch_x), columns - 1)
    row = min(int(centre_y // pitch_y), rows - 1)
    return column, row


def main():
    if len(sys.argv) < 6:
        print("usage: drc_windows.py DIE_W_UM DIE_H_UM COLUMNS ROWS FOLDER [FOLDER ...]")
        return 2
    die_w, die_h = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    pitch_x, pitch_y = die_w / columns, die_h / rows
    union = set()
    status = 0
    for folder in sys.argv[5:]:
        files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not files:
            print(f"FAIL {folder}: no window files")
            status = 1
            continue
        windows = {window_of(path, pitch_x, pitch_y, columns, rows) for path in files}
        # Two files on one window would mean the centre was misread
        if len(windows) != len(files):
            print(f"FAIL {folder}: {len(files)} files but {len(windows)} windows")
            status = 1
        union |= windows
        print(f"{folder}: {len(windows)} windows")
    print(f"union: {len(union)} of {columns * rows} windows")
    # The windows left out, as column row and lower-left corner in um
    for column, row in sorted(set((c, r) for c in range(columns) for r in range(rows)) - union):
        print(f"unchecked {column} {row} {column * pitch_x:.3f} {row * pitch_y:.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
