#!/usr/bin/env python3
"""release_tables.py : crosstalk tables by release, level and net class

Usage:
  release_tables.py --out FILE NAME=DIR [NAME=DIR ...]

Each NAME=DIR is one analysis folder (build/xtalk/ANALYSIS) with its
summary.txt and, for every mode and corner, pass0 and pass1 bound reports
and a glitch report. The script writes, for each analysis:
  1. the delay bound's worst setup and hold slack and failing endpoints, by
     mode and corner, before (pass 0) and after refinement (pass 1);
  2. after refinement, the worst slack of each path class (port, top, tile);
  3. the glitch check's held levels over margin, and the nets over 50% and
     over 100% of their margin by net class;
  4. the summary's verdict line.
It fails when a folder lacks a report or a report lacks a figure, so that a
table never shows a missing run as a blank or a zero.
"""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
FIGURE = re.compile(r"^figure (\S+) (\S+)$")
GLITCH = re.compile(r"^glitch check: (PASS|FAIL): (\d+) of (\d+) held levels over their margin(?:, worst ratio ([0-9.]+) \((\S+), held (\w+)\))?")


class Missing(Exception):
    """A report or figure that the table needs is not there."""


def bound(folder):
    for name in ("bound.rpt", "bound.rpt.failed"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            figures = {}
            with open(path) as handle:
                for line in handle:
                    match = FIGURE.match(line.strip())
                    if match:
                        figures[match.group(1)] = match.group(2)
            for key in ("setup_worst_slack", "hold_worst_slack", "setup_violations", "hold_violations"):
                if key not in figures:
                    raise Missing(f"{path}: no figure {key}")
            return figures
    raise Missing(f"no bound report in {folder}")


def glitch(folder):
    path = os.path.join(folder, "glitch.rpt")
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    match = GLITCH.match(lines[0] if lines else "")
    if not match:
        raise Missing(f"{path}: verdict line not understood")
    classes = {}
    if "Nets checked by net class (held levels over 50% and over 100% of margin)" in lines:
        start = lines.index("Nets checked by net class (held levels over 50% and over 100% of margin)") + 1
        for line in lines[start:]:
            words = line.split()
            if len(words) != 4 or not words[1].isdigit():
                break
            classes[words[0]] = (int(words[1]), int(words[2]), int(words[3]))
    if not classes:
        raise Missing(f"{path}: no table by net class")
    return match, classes


def analysis_table(name, folder):
    out = [f"{name} ({folder})", ""]
    out.append(f"  {'mode':6s} {'corner':6s} {'pass 0 setup':>13s} {'hold':>9s} {'pass 1 setup':>13s} "
               f"{'(fail)':>7s} {'hold':>9s} {'(fail)':>7s}")
    classes = {}
    for mode in MODES:
        for corner in CORNERS:
            first = bound(os.path.join(folder, "pass0", f"{mode}_{corner}"))
            second = bound(os.path.join(folder, "pass1", f"{mode}_{corner}"))
            out.append(f"  {mode:6s} {corner:6s} {first['setup_worst_slack']:>13s} {first['hold_worst_slack']:>9s} "
                       f"{second['setup_worst_slack']:>13s} {second['setup_violations']:>7s} "
                       f"{second['hold_worst_slack']:>9s} {second['hold_violations']:>7s}")
            for key, value in second.items():
                if key.startswith(("setup_class_", "hold_class_")):
                    check, _, path_class = key.partition("_class_")
                    slot = classes.setdefault((check, path_class), [])
                    slot.append(float(value))
    out.append("")
    out.append("  after refinement, worst slack of each path class over both modes and corners (ps)")
    for (check, path_class), values in sorted(classes.items()):
        out.append(f"    {check:6s} {path_class.replace('_to_', ' > '):26s} {min(values):9.2f}")
    out.append("")
    out.append(f"  glitch: held levels over margin; nets over 50% / 100% of margin by net class")
    table = {}
    for mode in MODES:
        for corner in CORNERS:
            match, by_class = glitch(os.path.join(folder, "pass1", f"{mode}_{corner}"))
            ratio = f", worst {match.group(4)} ({match.group(5)}, held {match.group(6)})" if match.group(4) else ""
            out.append(f"    {mode:6s} {corner:6s} {match.group(1)} {match.group(2)} of {match.group(3)}{ratio}")
            for net_class, counts in by_class.items():
                table.setdefault(net_class, {})[f"{mode} {corner}"] = counts
    header = "".join(f"{mode + ' ' + corner:>20s}" for mode in MODES for corner in CORNERS)
    out.append(f"    {'class':14s} {'nets':>7s}{header}")
    for net_class, cells in sorted(table.items()):
        nets = next(iter(cells.values()))[0]
        row = "".join(f"{cells[f'{mode} {corner}'][1]:>12d} /{cells[f'{mode} {corner}'][2]:>6d}"
                      for mode in MODES for corner in CORNERS)
        out.append(f"    {net_class:14s} {nets:7d}{row}")
    summary = os.path.join(folder, "summary.txt")
    if not os.path.exists(summary):
        raise Missing(f"no {summary}")
    with open(summary) as handle:
        verdict = handle.read().strip().splitlines()[-1]
    out.append("")
    out.append(f"  {verdict}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("analyses", nargs="+")
    args = parser.parse_args()
    lines = ["Crosstalk analysis by release, level and net class",
             "Generated by scripts/xtalk/release_tables.py from the analyses' reports; do not edit by hand.", ""]
    try:
        for item in args.analyses:
            name, _, folder = item.partition("=")
            if not folder:
                raise Missing(f"'{item}' is not NAME=DIR")
            lines.extend(analysis_table(name, folder))
            lines.append("")
    except Missing as error:
        print(f"release_tables: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
