#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_windows.py : DRC windows that hold a changed wire or a used spare
# -----------------------------------------------------------------------------
# Usage: eco_windows.py DEF ECO_NETS SPARES_USED DIE_W_UM DIE_H_UM COLUMNS ROWS
#                       [FOLDER ...]
# The windows are sign-off's DRC grid (COLUMNS x ROWS over the die). A
# window holds a changed wire when a segment, patch or via of an ECO net's
# routing in DEF (ECO_NETS: 'NAME KIND' lines) lies in it, and a used spare
# when the cell's box does. Each FOLDER is the --out folder of a sign-off
# run that ran drc; its window files say which windows it checked
# (scripts/drc_windows.py). Prints every ECO window with the draws that
# checked it, then the ECO windows that no draw checked. Exits 1 if a
# window cannot be read or any ECO window is unchecked, 0 when every one
# was checked.

import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402
import splice_def  # noqa: E402


def windows_of_box(box, pitch_x, pitch_y, columns, rows):
    """Windows that a box (x0, y0, x1, y1 in um) touches."""
    x0, y0, x1, y1 = box
    found = set()
    for column in range(int(x0 // pitch_x), min(int(x1 // pitch_x), columns - 1) + 1):
        for row in range(int(y0 // pitch_y), min(int(y1 // pitch_y), rows - 1) + 1):
            found.add((column, row))
    return found


def routing_boxes(entry_lines, dbu):
    """Boxes of an entry's routing: each segment between two points, each
    single point (via or patch) as a point box."""
    text = "".join(entry_lines)
    if "+ ROUTED" not in text:
        return []
    boxes = []
    for path in re.split(r"\bNEW\b|\+ ROUTED", text)[1:]:
        x = y = None
        points = []
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            if px.lstrip("-").isdigit() or px == "*":
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
        for (ax, ay), (bx, by) in zip(points, points[1:] or points):
            boxes.append((min(ax, bx) / dbu, min(ay, by) / dbu, max(ax, bx) / dbu, max(ay, by) / dbu))
    return boxes


def main():
    if len(sys.argv) < 8:
        print("usage: eco_windows.py DEF ECO_NETS SPARES_USED DIE_W_UM DIE_H_UM COLUMNS ROWS [FOLDER ...]")
        return 2
    def_path, nets_path, used_path = sys.argv[1:4]
    die_w, die_h = float(sys.argv[4]), float(sys.argv[5])
    columns, rows = int(sys.argv[6]), int(sys.argv[7])
    folders = sys.argv[8:]
    pitch_x, pitch_y = die_w / columns, die_h / rows

    lines = splice_def.read_lines(def_path)
    dbu = None
    for line in lines[:50]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            dbu = int(match.group(1))
    if dbu is None:
        print(f"FAIL {def_path}: no UNITS line")
        return 1
    eco_nets = [line.split()[0] for line in splice_def.read_lines(nets_path) if line.strip()]
    used = [line.split()[1] for line in splice_def.read_lines(used_path) if line.startswith("used ")]
    if not eco_nets or not used:
        print("FAIL no ECO net or no used spare listed")
        return 1

    # Changed wires
    start, end = splice_def.section_bounds(lines, "NETS", def_path)
    entries = dict(splice_def.net_entries(lines, start, end, def_path))
    eco_windows = {}
    for name in eco_nets:
        if name not in entries:
            print(f"FAIL {def_path}: no entry of ECO net {name}")
            return 1
        for box in routing_boxes(entries[name], dbu):
            for window in windows_of_box(box, pitch_x, pitch_y, columns, rows):
                eco_windows.setdefault(window, set()).add("wire")

    # Used spares: the cell's origin and a cell height of 0.27 um
    start, end = splice_def.section_bounds(lines, "COMPONENTS", def_path)
    places = {}
    for line in lines[start + 1:end]:
        match = re.match(r"\s+- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    for name in used:
        if name not in places:
            print(f"FAIL {def_path}: no component {name}")
            return 1
        x, y = places[name]
        for window in windows_of_box((x, y, x + 1.0, y + 0.27), pitch_x, pitch_y, columns, rows):
            eco_windows.setdefault(window, set()).add("spare")

    # Draws
    checked = {}
    status = 0
    for folder in folders:
        files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not files:
            print(f"FAIL {folder}: no window files")
            status = 1
            continue
        for path in files:
            window = drc_windows.window_of(path, pitch_x, pitch_y, columns, rows)
            checked.setdefault(window, []).append(os.path.basename(folder))

    print(f"# {len(eco_windows)} windows of {pitch_x:.3f} x {pitch_y:.3f} um hold a changed wire or a used spare;"
          f" {len(folders)} draws read")
    unchecked = []
    for window in sorted(eco_windows):
        column, row = window
        draws = checked.get(window, [])
        what = "+".join(sorted(eco_windows[window]))
        print(f"window {column:2d} {row:2d} at {column * pitch_x:8.3f} {row * pitch_y:7.3f} {what:10s} "
              f"{'checked by ' + ' '.join(draws) if draws else 'unchecked'}")
        if not draws:
            unchecked.append(window)
    print(f"eco_windows: {len(eco_windows) - len(unchecked)} of {len(eco_windows)} checked")
    return 1 if unchecked or status else 0


if __name__ == "__main__":
    sys.exit(main())
