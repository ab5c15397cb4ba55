#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_window_targets.py : which clock-rule DRC windows of release 1.5's top the draws checked
# -----------------------------------------------------------------------------
# Usage: drc_window_targets.py WINDOWS_REPORT FINAL_DEF
# WINDOWS_REPORT is the output of scripts/drc_windows.py for the top
# (395.28 x 197.64 um, 40 x 20 windows): its 'unchecked COLUMN ROW X Y'
# lines name every window that no draw held. FINAL_DEF is the top's routed
# DEF. Target windows, each class with the reason it is a target:
#   span   windows that an M6 or M7 wire of a net with the span rule
#          (CLOCK_SPAN_SPACING, four times the spacing on M6 and M7) touches
#   trunk  windows that an M7 wire of a net with the trunk rule
#          (CLOCK_TRUNK_SPACING, four times the spacing on M7) touches
# The layout has no shield wires (the router has no shielding command; the
# span rule stands in for shields), so there is no shield class.
# The script lists each class's windows checked and unchecked and exits 1
# if a report line is unread, if the report has no union line, or if the
# DEF has no net with either rule: it never reads a missing input as all
# checked.
import re
import sys

DIE_W, DIE_H, COLUMNS, ROWS = 395.28, 197.64, 40, 20
PITCH_X, PITCH_Y = DIE_W / COLUMNS, DIE_H / ROWS

# The rules and the layers on which each differs from the tree builder's
RULE_LAYERS = {
    "span": ("CLOCK_SPAN_SPACING", {"M6", "M7"}),
    "trunk": ("CLOCK_TRUNK_SPACING", {"M7"}),
}

NET_START = re.compile(r"^\s*-\s+(\S+)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)(?:\s+TAPER)?((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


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


def segment_points(text):
    """The points of one routed segment in DEF units, '*' taken from the point before."""
    points = []
    for x, y in POINT.findall(text):
        px = points[-1][0] if x == "*" else int(x)
        py = points[-1][1] if y == "*" else int(y)
        points.append((px, py))
    return points


def read_rule_windows(path):
    """Windows of each class, and the count of nets of each rule, from the DEF's NETS section."""
    units = None
    windows = {name: set() for name in RULE_LAYERS}
    nets = {name: 0 for name in RULE_LAYERS}
    in_nets = False
    current = None
    statement = []

    def finish(text):
        for name, (rule, layers) in RULE_LAYERS.items():
            if f"NONDEFAULTRULE {rule}" not in text:
                continue
            nets[name] += 1
            for layer, body in SEGMENT.findall(text):
                if layer not in layers:
                    continue
                points = segment_points(body)
                xs = [x / units for x, _ in points]
                ys = [y / units for _, y in points]
                windows[name] |= windows_over(min(xs), min(ys), max(xs), max(ys))

    for line in open(path):
        if units is None:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            continue
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        if NET_START.match(line) and current is None:
            current = True
            statement = [line]
        elif current:
            statement.append(line)
        if current and line.rstrip().endswith(";"):
            finish(" ".join(statement))
            current = None
            statement = []
    if units is None:
        raise SystemExit("drc_window_targets: no UNITS line in the DEF")
    for name, count in nets.items():
        if count == 0:
            raise SystemExit(f"drc_window_targets: no net with the {RULE_LAYERS[name][0]} rule in the DEF")
        if not windows[name]:
            raise SystemExit(f"drc_window_targets: no wire of the {name} rule on its layers in the DEF")
    return windows, nets


def main():
    if len(sys.argv) != 3:
        print("usage: drc_window_targets.py WINDOWS_REPORT FINAL_DEF", file=sys.stderr)
        return 2
    unchecked, union = read_unchecked(sys.argv[1])
    windows, nets = read_rule_windows(sys.argv[2])
    print(f"# {union}")
    for name, (rule, layers) in RULE_LAYERS.items():
        missed = sorted(windows[name] & unchecked)
        print(f"{name:6s} {len(windows[name]) - len(missed)} of {len(windows[name])} target windows checked "
              f"({nets[name]} nets with {rule}, wires on {' and '.join(sorted(layers))})")
        for column, row in missed:
            print(f"  unchecked {name} column {column} row {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
