#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare.py : speed grade against release 1.1, before and after
# -----------------------------------------------------------------------------
# Usage: compare.py --retime DIR --release-tile DIR --release-top DIR
#                   --sg12-tile DIR --sg12-top DIR --output FILE
# Level figures come from each sign-off run's report.json, the SLVT share
# from the DEF that the run read (layout/final.def), the tile's slack by
# stage class from scripts/sg12/retime_tile.tcl sessions in DIR
# (release, release_at_sg12 and sg12, each at SS and FF). The table is
# written whole, with 'missing' where a figure is absent, and the script
# exits 1 on any missing figure or unparsed report line.
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_cells import FLAVOUR, PHYSICAL, placed_masters  # noqa: E402

# Level figures: report.json key, label, unit, scale to the unit, digits
LEVEL_ROWS = [
    ("period_ns", "clk_core period", "ps", 1000.0, 3),
    ("setup_slack_func_SS_ns", "setup slack func SS", "ps", 1000.0, 2),
    ("setup_slack_func_FF_ns", "setup slack func FF", "ps", 1000.0, 2),
    ("hold_slack_func_SS_ns", "hold slack func SS", "ps", 1000.0, 2),
    ("hold_slack_func_FF_ns", "hold slack func FF", "ps", 1000.0, 2),
    ("setup_slack_shift_SS_ns", "setup slack shift SS", "ps", 1000.0, 2),
    ("hold_slack_shift_FF_ns", "hold slack shift FF", "ps", 1000.0, 2),
    ("clock_latency_ns", "clock latency", "ps", 1000.0, 2),
    ("clock_skew_ns", "clock skew", "ps", 1000.0, 2),
    ("placed_cells", "placed cells", "", 1.0, 0),
    ("logic_cells", "logic cells, synthesized", "", 1.0, 0),
    ("registers", "registers", "", 1.0, 0),
    ("slvt_cells", "SLVT cells, placed", "", 1.0, 0),
    ("slvt_pct", "SLVT share, placed", "%", 1.0, 2),
    ("cell_area_um2", "cell area", "um2", 1.0, 2),
    ("die_area_um2", "die area", "um2", 1.0, 2),
    ("utilisation_pct", "utilization", "%", 1.0, 2),
    ("power_mw", "power", "mW", 1.0, 3),
    ("clock_power_mw", "clock power", "mW", 1.0, 3),
    ("leakage_power_mw", "leakage power", "mW", 1.0, 3),
    ("ir_drop_pct", "static IR drop", "%", 1.0, 3),
    ("ir_drop_mv", "static IR drop", "mV", 1.0, 3),
]

# Stage classes always listed: the pipeline stages and the format copies
# that feed them (specification, section 3.2)
PIPELINE_CLASSES = ["IN>T0", "T0>T1", "T1>T2", "T2>T3", "T3>T4", "T4>T5", "T5>T6",
                    "T6>T7", "T7>OUT", "FMT_ALPHA>T1", "FMT_PAIR>T4", "FMT_SHIFT>T7"]

# Other classes join the table when any session's worst setup slack is
# below this, and so does the worst class of each session
CLOSE_SETUP_PS = 100.0

# Retime sessions: folder name, column title
SESSIONS = [
    ("release", "1.1 at 925.926"),
    ("release_at_sg12", "1.1 at 833.333"),
    ("sg12", "sg12 at 833.333"),
]

CLASS_LINE = re.compile(r"^(\S+>\S+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s+(.*)$")


def level_figures(folder, problems):
    """Figures of one sign-off run, with the SLVT count of its layout."""
    report = os.path.join(folder, "report.json")
    netlist = os.path.join(folder, "layout", "final.v")
    layout = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(report):
        problems.append(f"no sign-off report {report}")
        return {}

    # A report older than the netlist beside it is from an earlier layout
    if os.path.isfile(netlist) and os.path.getmtime(report) < os.path.getmtime(netlist):
        problems.append(f"{report} is older than {netlist}")
        return {}
    with open(report, encoding="utf-8") as handle:
        data = json.load(handle)
    figures = dict(data.get("figures", {}))
    figures["verdict"] = data.get("verdict", "missing")

    # SLVT share as scripts/check_cells.py counts it
    if not os.path.isfile(layout):
        problems.append(f"no layout {layout} for the SLVT count")
        return figures
    logic = [name for name in placed_masters(layout) if FLAVOUR.search(name) and not PHYSICAL.match(name)]
    if not logic:
        problems.append(f"no logic cells in {layout}")
        return figures
    slvt = sum(name.endswith("_SL") for name in logic)
    figures["slvt_cells"] = slvt
    figures["slvt_pct"] = 100.0 * slvt / len(logic)
    return figures


def retime_classes(path, problems):
    """{side: {class: worst ps}} of one retime report; {} when unusable."""
    if not os.path.isfile(path):
        state = "failed" if os.path.isfile(path + ".failed") else "missing"
        problems.append(f"retime report {path} {state}")
        return {}
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if "PASS" not in lines or "figure failures 0" not in lines:
        problems.append(f"retime report {path} does not end in PASS")
        return {}

    # Only the setup and hold sections hold class lines; any other line
    # there must be a figure, the header, a cell mix or blank.
    classes = {}
    side = None
    for number, line in enumerate(lines, 1):
        if line.startswith("== "):
            side = line[3:] if line[3:] in ("setup", "hold") else None
            if side:
                classes[side] = {}
            continue
        if side is None or not line.strip() or line.startswith("figure ") \
                or line.startswith("class ") or line.startswith("    cells:"):
            continue
        match = CLASS_LINE.match(line)
        if not match:
            problems.append(f"{path} line {number} not understood: {line[:80]}")
            continue
        classes[side][match.group(1)] = float(match.group(4))
    for side in ("setup", "hold"):
        if not classes.get(side):
            problems.append(f"{path}: no {side} classes")
    return classes


def number(value, scale):
    return None if value is None else float(value) * scale


def cell(value, digits=2):
    return "missing" if value is None else f"{value:.{digits}f}"


def level_table(name, release, speed_grade, problems):
    """Rows of one level: figure, unit, release 1.1, sg12, change."""
    lines = [f"{name}: sign-off figures, release 1.1 against the speed grade",
             f"{'figure':26s} {'unit':4s} {'release 1.1':>12s} {'sg12':>12s} {'change':>10s} {'change %':>9s}",
             f"{'verdict':26s} {'':4s} {release.get('verdict', 'missing'):>12s} {speed_grade.get('verdict', 'missing'):>12s}"]
    for key, label, unit, scale, digits in LEVEL_ROWS:
        before = number(release.get(key), scale)
        after = number(speed_grade.get(key), scale)
        for side, value in (("release 1.1", before), ("sg12", after)):
            if value is None:
                problems.append(f"{name}: no {key} for {side}")
        change = None if before is None or after is None else after - before
        percent = None if change is None or before == 0 else 100.0 * change / abs(before)
        lines.append(f"{label:26s} {unit:4s} {cell(before, digits):>12s} {cell(after, digits):>12s} "
                     f"{cell(change, digits):>10s} {cell(percent, 1):>9s}")
    return lines


def class_table(side, corner, sessions):
    """Worst slack by stage class, one column a session.

    A class holds the endpoints whose own worst path starts and ends in it,
    so a class that no endpoint's worst path falls in is shown as '-'. A
    session that could not be read shows 'missing' on every row, and was
    counted by retime_classes.
    """
    tables = [session.get(side) for session in sessions]
    extra = set()
    for table in tables:
        if table:
            extra.add(min(table, key=table.get))
            if side == "setup":
                extra |= {name for name, slack in table.items() if slack < CLOSE_SETUP_PS}
    extra = sorted(extra - set(PIPELINE_CLASSES))
    rule = f"and any other below {CLOSE_SETUP_PS:g} ps or worst in a session" if side == "setup" \
        else "and the worst class of each session"
    titles = " ".join(f"{title:>16s}" for _, title in SESSIONS)
    lines = [f"sdm_tile: worst {side} slack by stage class at {corner}, func mode, ps (pipeline classes, {rule})",
             f"{'class':20s} {titles} {'sg12 - 1.1 at 833.333':>22s}"]

    def shown(table, name):
        if table is None:
            return "missing"
        return cell(table[name]) if name in table else "-"

    for name in PIPELINE_CLASSES + extra:
        values = [None if table is None else table.get(name) for table in tables]
        change = None if values[1] is None or values[2] is None else values[2] - values[1]
        row = " ".join(f"{shown(table, name):>16s}" for table in tables)
        lines.append(f"{name:20s} {row} {cell(change) if change is not None else '-':>22s}")
    worst = [min(table.values()) if table else None for table in tables]
    change = None if worst[1] is None or worst[2] is None else worst[2] - worst[1]
    row = " ".join(f"{cell(value):>16s}" for value in worst)
    lines.append(f"{'every class':20s} {row} {cell(change):>22s}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="speed grade against release 1.1")
    for option in ("--retime", "--release-tile", "--release-top", "--sg12-tile", "--sg12-top", "--output"):
        parser.add_argument(option, required=True)
    options = parser.parse_args()
    problems = []

    lines = ["Release 1.1 (sdm_tile_eco1, sdm_top_eco1) against the 1.2 GHz speed grade "
             "(sdm_tile_sg12, sdm_top_sg12).",
             "Written by scripts/sg12/compare.py. In the class tables, '-' is a class in which no",
             "endpoint of that session has its worst path.",
             ""]
    levels = [("sdm_tile", options.release_tile, options.sg12_tile),
              ("sdm_top", options.release_top, options.sg12_top)]
    for name, release, speed_grade in levels:
        lines.append(f"sources: {release}/report.json, {speed_grade}/report.json")
        lines += level_table(name, level_figures(release, problems), level_figures(speed_grade, problems), problems)
        lines.append("")

    # Setup at the slow corner, hold at the fast one
    for side, corner in (("setup", "SS"), ("hold", "FF")):
        paths = [os.path.join(options.retime, f"{folder}_{corner}", "retime.rpt") for folder, _ in SESSIONS]
        lines.append("sources: " + ", ".join(paths))
        sessions = [retime_classes(path, problems) for path in paths]
        lines += class_table(side, corner, sessions)
        lines.append("")

    problems = sorted(set(problems))
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"FAIL compare: {len(problems)} missing or unread figures" if problems else "PASS compare")
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output + ".part", "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(options.output + ".part", options.output)
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
