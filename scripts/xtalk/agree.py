#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# agree.py : net totals of an extraction against sign-off's parasitics
# -----------------------------------------------------------------------------
# Usage: agree.py ANALYSIS.spef SIGNOFF.spef [--report FILE]
#
# Exits 1 when a net is missing on either side, when a net's total is out
# of tolerance, when a stated total disagrees with the sum of its own
# capacitances, when a net's resistors leave a pin apart, or when either
# file cannot be read whole.
import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spef  # noqa: E402

# The analysis runs the same extractor, rules and cut resistances as
# sign-off, on the same layout. On the released layouts of releases 1.1,
# 1.3 and 1.4 that reproduced sign-off's SS.spef line for line (largest
# difference 0). The tolerance therefore covers only the six significant
# digits that the SPEF prints and small numeric changes between builds of
# the extractor; a wrong rule file or layout moves totals by far more.
TOLERANCE_REL = 1.0e-3       # 0.1% of sign-off's total
TOLERANCE_ABS_FF = 0.01      # fF, for nets below 10 fF

# Nets listed by name in the report
SHOWN = 10


def allowed(reference_ff):
    return max(TOLERANCE_REL * abs(reference_ff), TOLERANCE_ABS_FF)


def compare(analysis, signoff):
    """Rows (net, analysis fF, sign-off fF, difference fF), missing names."""
    only_analysis = sorted(set(analysis.nets) - set(signoff.nets))
    only_signoff = sorted(set(signoff.nets) - set(analysis.nets))
    rows = []
    for name in sorted(set(analysis.nets) & set(signoff.nets)):
        ours = analysis.nets[name].total
        theirs = signoff.nets[name].total
        rows.append((name, ours, theirs, ours - theirs))
    return rows, only_analysis, only_signoff


def write_report(lines, path):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Net totals against sign-off's parasitics")
    parser.add_argument("analysis")
    parser.add_argument("signoff")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = [f"analysis SPEF  {args.analysis}", f"sign-off SPEF  {args.signoff}",
             f"tolerance      {TOLERANCE_REL * 100:g}% or {TOLERANCE_ABS_FF:g} fF, whichever is larger"]
    started = time.time()

    # Read both files whole
    parsed = []
    for path in (args.analysis, args.signoff):
        if not os.path.isfile(path):
            lines.append(f"FAIL: no file {path}")
            write_report(lines, args.report)
            return 1
        try:
            spef.check_sections(path)
            parsed.append(spef.parse(path))
        except spef.SpefError as error:
            lines.append(f"FAIL: unparsed SPEF: {error}")
            write_report(lines, args.report)
            return 1
        except ValueError as error:
            # A garbled number reaches float() inside the reader
            lines.append(f"FAIL: unparsed SPEF: {path}: {error}")
            write_report(lines, args.report)
            return 1
    analysis, signoff = parsed

    failures = []
    if analysis.design != signoff.design:
        failures.append(f"designs differ: {analysis.design} against {signoff.design}")

    # A stated total must be the sum of the net's own capacitances
    for label, one in (("analysis", analysis), ("sign-off", signoff)):
        wrong = spef.check_totals(one)
        for name, stated, summed in wrong[:SHOWN]:
            lines.append(f"  {label} total differs from its sum: {name} {stated:.6g} fF stated, {summed:.6g} fF summed")
        if wrong:
            failures.append(f"{len(wrong)} {label} nets whose stated total is not their sum")

    # Every pin of a net must be reached through its resistors
    for label, one in (("analysis", analysis), ("sign-off", signoff)):
        split = spef.split_nets(one)
        for name, apart in split[:SHOWN]:
            lines.append(f"  {label} net in pieces: {name}, apart: {' '.join(apart[:4])}")
        if split:
            failures.append(f"{len(split)} {label} nets whose resistors do not join every pin")

    rows, only_analysis, only_signoff = compare(analysis, signoff)
    for label, names in (("analysis only", only_analysis), ("sign-off only", only_signoff)):
        for name in names[:SHOWN]:
            lines.append(f"  missing: {name} ({label})")
        if names:
            failures.append(f"{len(names)} nets in the {label}")

    out = [row for row in rows if abs(row[3]) > allowed(row[2])]
    for name, ours, theirs, difference in sorted(out, key=lambda row: -abs(row[3]))[:SHOWN]:
        lines.append(f"  out of tolerance: {name} {ours:.6g} fF against {theirs:.6g} fF ({difference:+.6g} fF)")
    if out:
        failures.append(f"{len(out)} nets out of tolerance")

    # Summary
    lines.append(f"nets compared  {len(rows)}")
    lines.append(f"nets missing   {len(only_analysis)} in sign-off's, {len(only_signoff)} in the analysis's")
    lines.append(f"total          {sum(row[1] for row in rows) / 1000:.6f} pF analysis, "
                 f"{sum(row[2] for row in rows) / 1000:.6f} pF sign-off")
    if rows:
        largest = max(rows, key=lambda row: abs(row[3]))
        relative = max(rows, key=lambda row: abs(row[3]) / max(abs(row[2]), 1e-12))
        lines.append(f"largest difference  {largest[3]:+.6g} fF on {largest[0]} ({largest[2]:.6g} fF at sign-off)")
        lines.append(f"largest relative    {relative[3] / max(abs(relative[2]), 1e-12) * 100:+.4g}% on "
                     f"{relative[0]} ({relative[2]:.6g} fF at sign-off)")
        lines.append(f"nets equal     {sum(1 for row in rows if row[3] == 0)}")
    lines.append(f"out of tolerance  {len(out)}")
    lines.append(f"time           {time.time() - started:.1f} s")
    if not rows:
        failures.append("no net compared")
    if failures:
        lines.append("FAIL: " + "; ".join(failures))
        write_report(lines, args.report)
        return 1
    lines.append(f"PASS: {len(rows)} nets agree with sign-off's parasitics")
    write_report(lines, args.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
