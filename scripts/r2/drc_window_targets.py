#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_window_targets.py : which of the new top's target DRC windows the draws checked
# -----------------------------------------------------------------------------
# Usage: drc_window_targets.py WINDOWS_REPORT SPARES_PLAN
# WINDOWS_REPORT is the output of scripts/drc_windows.py for the top
# (395.28 x 197.64 um, 40 x 20 windows): its 'unchecked COLUMN ROW X Y'
# lines name every window that no draw held. SPARES_PLAN is the place
# stage's spare plan ('group NAME UNIT HOME X0 Y0 X1 Y1' lines, um).
# Target windows, each class with the reason it is a target:
#   north  the north band (y 191.16 to 197.64 um), stage A's input registers
#   west   the west band (x 0 to 23.328 um), the symbol input registers
#   spare  every window that a spare group's box touches
# The script lists each class's windows checked and unchecked and exits 1
# if a report line is unread, if the report has no union line, or if the
# plan has no group: it never reads a missing input as all checked.
import re
import sys

DIE_W, DIE_H, COLUMNS, ROWS = 395.28, 197.64, 40, 20
PITCH_X, PITCH_Y = DIE_W / COLUMNS, DIE_H / ROWS
NORTH_BAND = (191.16, 197.64)
WEST_BAND = (0.0, 23.328)


def windows_over(x0, y0, x1, y1):
    """Windows (column, row) that a box in um touches."""
    first_c, last_c = int(x0 // PITCH_X), int(min(x1, DIE_W - 1e-6) // PITCH_X)
    first_r, last_r = int(y0 // PITCH_Y), int(min(y1, DIE_H - 1e-6) // PITCH_Y)
    return {(c, r) for c in range(first_c, last_c + 1) for r in range(first_r, last_r + 1)}


def read_unchecked(path):
    unchecked, union = set(), None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line.startswith("unchecked"):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"drc_window_targets: unread line '{line}'")
            unchecked.add((int(fields[1]), int(fields[2])))
        elif line.startswith("union:"):
            union = line
        elif re.match(r"^\S+: \d+ windows$", line):
            continue
        else:
            raise SystemExit(f"drc_window_targets: unread line '{line}'")
    if union is None:
        raise SystemExit("drc_window_targets: no union line in the windows report")
    return unchecked, union


def read_groups(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "group":
            if len(fields) != 8:
                raise SystemExit(f"drc_window_targets: unread plan line '{line.strip()}'")
            groups[fields[1]] = tuple(float(value) for value in fields[4:8])
    if not groups:
        raise SystemExit("drc_window_targets: no spare group in the plan")
    return groups


def main():
    if len(sys.argv) != 3:
        print("usage: drc_window_targets.py WINDOWS_REPORT SPARES_PLAN", file=sys.stderr)
        return 2
    unchecked, union = read_unchecked(sys.argv[1])
    groups = read_groups(sys.argv[2])
    classes = {
        "north": windows_over(0.0, NORTH_BAND[0], DIE_W, NORTH_BAND[1]),
        "west": windows_over(WEST_BAND[0], 0.0, WEST_BAND[1], DIE_H),
    }
    spare = set()
    for box in groups.values():
        spare |= windows_over(*box)
    classes["spare"] = spare
    print(f"# {union}")
    for name, windows in classes.items():
        missed = sorted(windows & unchecked)
        print(f"{name:6s} {len(windows) - len(missed)} of {len(windows)} target windows checked")
        for column, row in missed:
            print(f"  unchecked {name} column {column} row {row}")
    for name, box in sorted(groups.items()):
        windows = windows_over(*box)
        checked = len(windows - unchecked)
        print(f"spare group {name:12s} {checked} of {len(windows)} windows checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
