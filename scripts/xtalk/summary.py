#!/usr/bin/env python3
"""summary.py : one analysis's crosstalk results, and its verdict

Usage:
  summary.py --analysis NAME --dir build/xtalk/NAME --gate 0|1 --modes "func shift"
             --corners "SS FF" --agree "REPORT..." --out summary.txt

Reads the agreement reports, the merged layout's level difference (flat
scope), each mode and corner's bound reports before (pass 0) and after
refinement (pass 1), the refinement's counts, the net classes and the
glitch reports, and writes one summary.

Verdict (design review DR-19):
  - it fails (exit 1) when a report is missing, a figure cannot be read, or
    an agreement report does not end in PASS;
  - with --gate 1 (a new layout) it also fails on a negative slack after
    refinement or a glitch over the margin;
  - with --gate 0 (a released layout) those misses are listed as such and
    the summary passes.
"""

import argparse
import os
import re
import sys

FIGURE = re.compile(r"^figure (\S+) (\S+)$")


def read_text(path, problems):
    if not os.path.exists(path):
        problems.append(f"missing {path}")
        return None
    with open(path) as handle:
        return handle.read()


def bound_report(work, problems):
    """Figures and failures of one bound session, passed or failed."""
    for name in ("bound.rpt", "bound.rpt.failed"):
        path = os.path.join(work, name)
        if os.path.exists(path):
            text = read_text(path, problems)
            figures = {}
            for line in text.splitlines():
                match = FIGURE.match(line)
                if match:
                    figures[match.group(1)] = match.group(2)
            stopped = [line for line in text.splitlines() if line.startswith("FAIL session stopped")]
            if stopped:
                problems.append(f"{path}: {stopped[0]}")
            for key in ("setup_worst_slack", "hold_worst_slack", "setup_violations", "hold_violations"):
                if key not in figures:
                    problems.append(f"{path}: no figure {key}")
            return figures
    problems.append(f"missing bound report in {work}")
    return {}


def glitch_verdict(work, problems):
    """The glitch report's first line, 'glitch check: PASS|FAIL: ...'."""
    text = read_text(os.path.join(work, "glitch.rpt"), problems)
    if text is None:
        return "missing"
    first = text.splitlines()[0] if text.strip() else ""
    match = re.match(r"^glitch check: (PASS|FAIL): (.*)$", first)
    if not match or "cannot run" in first:
        problems.append(f"{work}/glitch.rpt: verdict line not understood ({first[:60]})")
        return "unread"
    return f"{match.group(1)} {match.group(2)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--analysis", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--gate", required=True, choices=["0", "1"])
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--agree", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    misses = []
    out = [f"crosstalk analysis {args.analysis} ({'gate' if args.gate == '1' else 'report'})", ""]

    out.append("== agreement with sign-off's parasitics")
    for path in args.agree.split():
        text = read_text(path, problems)
        if text is None:
            continue
        last = text.strip().splitlines()[-1] if text.strip() else ""
        out.append(f"{path}: {last}")
        if not last.startswith("PASS"):
            problems.append(f"{path}: agreement does not pass ({last})")

    diff = os.path.join(args.dir, "merged", "level_diff.txt")
    if os.path.exists(diff):
        out.append("")
        out.append("== merged layout against the per-level extraction (head)")
        with open(diff) as handle:
            out.extend(handle.read().splitlines()[:40])

    out.append("")
    out.append("== delay bound (ps): pass 0 couplings x2/x0, pass 1 after refinement")
    out.append(f"{'mode':6s} {'corner':6s} {'pass':5s} {'setup':>9s} {'fail':>6s} {'hold':>9s} {'fail':>6s}")
    for mode in args.modes.split():
        for corner in args.corners.split():
            for step in ("pass0", "pass1"):
                figures = bound_report(os.path.join(args.dir, step, f"{mode}_{corner}"), problems)
                if not figures:
                    continue
                setup = figures.get("setup_worst_slack", "?")
                hold = figures.get("hold_worst_slack", "?")
                out.append(f"{mode:6s} {corner:6s} {step:5s} {setup:>9s} {figures.get('setup_violations', '?'):>6s} "
                           f"{hold:>9s} {figures.get('hold_violations', '?'):>6s}")
                if step == "pass1":
                    classes = sorted(key for key in figures if key.startswith(("setup_class_", "hold_class_")))
                    for key in classes:
                        out.append(f"{'':20s} {key:40s} {figures[key]:>9s}")
                    for check, value in (("setup", setup), ("hold", hold)):
                        try:
                            if float(value) < 0:
                                misses.append(f"{mode} {corner} {check} {value} ps after refinement")
                        except ValueError:
                            problems.append(f"{mode} {corner}: {check} slack '{value}' not a number")

    out.append("")
    out.append("== refinement (couplings kept, dropped as quiet, dropped by windows)")
    for mode in args.modes.split():
        for corner in args.corners.split():
            text = read_text(os.path.join(args.dir, "pass1", f"{mode}_{corner}", "sets.txt"), problems)
            if text:
                for line in text.splitlines():
                    if line.startswith("couplings"):
                        out.append(f"{mode:6s} {corner:6s} {line}")

    out.append("")
    out.append("== net classes (pass 1, first mode and corner)")
    first = os.path.join(args.dir, "pass1", f"{args.modes.split()[0]}_{args.corners.split()[0]}", "classes.txt")
    text = read_text(first, problems)
    if text:
        out.extend(text.strip().splitlines())

    out.append("")
    out.append("== glitch")
    for mode in args.modes.split():
        for corner in args.corners.split():
            verdict = glitch_verdict(os.path.join(args.dir, "pass1", f"{mode}_{corner}"), problems)
            out.append(f"{mode:6s} {corner:6s} {verdict}")
            if verdict.startswith("FAIL"):
                misses.append(f"{mode} {corner} glitch: {verdict}")

    out.append("")
    for miss in misses:
        out.append(f"MISS {miss}")
    for problem in problems:
        out.append(f"ERROR {problem}")
    failed = bool(problems) or (args.gate == "1" and bool(misses))
    if failed:
        verdict = f"FAIL crosstalk {args.analysis}: {len(problems)} error(s), {len(misses)} miss(es)"
    elif misses:
        verdict = f"PASS crosstalk {args.analysis} as a report: {len(misses)} listed miss(es)"
    else:
        verdict = f"PASS crosstalk {args.analysis}"
    out.append(verdict)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
