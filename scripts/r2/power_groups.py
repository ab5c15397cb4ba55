#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py : sign-off power of a top level split by cell group
# -----------------------------------------------------------------------------
# Usage: power_groups.py --cells DIR --power DIR --limits FILE
#                        --macro-report NAME=REPORT [--report FILE] --out FILE
# DIR of --cells is the folder of scripts/r2/classify_cells.tcl
# (cells_all.tsv, added_cells.tsv); DIR of --power is a sign-off run's
# power folder (instances.tsv), whose run folder holds report.json. The
# limits file gives the power that sign-off adds to each SRAM
# ([power] macro_mw), and each hardened block counts with the power_mw of
# its own run's report. Writes a text file of tables and, beside it, a TSV
# of the groups. Exits 1 on an instance that cannot be grouped, on a
# master that differs between the two inputs, and when the groups do not
# add up to sign-off's figures within 0.01 mW.
import argparse
import csv
import hashlib
import json
import os
import sys
import tomllib

TOLERANCE_MW = 0.01

# Added cells by cause: the group that their cells' internal and leakage
# power counts in
CAUSE_GROUPS = {
    "clock": "clock tree buffers",
    "hold": "hold cells",
    "slew": "repair buffers, slew",
    "capacitance": "repair buffers, capacitance",
    "fanout": "repair buffers, fanout",
    "wire length": "repair buffers, wire length",
    "setup": "repair cells, setup",
    "port buffer": "port buffers",
    "tie": "ties and spare gates",
    "spare": "ties and spare gates",
    "crosstalk": "crosstalk delay cells",
}

# Synthesised cells and macros by kind (classify_cells.tcl's kinds)
KIND_GROUPS = {
    "register": "registers",
    "clock gate": "clock gates",
    "logic": "other logic",
    "tie": "ties and spare gates",
    "tile": "tiles",
    "sram": "SRAMs",
    "tap": "taps, fill and decaps",
    "fill": "taps, fill and decaps",
    "decap": "taps, fill and decaps",
}

GROUP_ORDER = [
    "tiles", "SRAMs",
    "clock tree buffers", "clock gates", "clock wires",
    "registers", "hold cells", "crosstalk delay cells",
    "repair buffers, slew", "repair buffers, capacitance", "repair buffers, fanout",
    "repair buffers, wire length", "repair cells, setup", "port buffers",
    "ties and spare gates", "spare flops", "other logic", "signal wires", "taps, fill and decaps",
]


class Failure(Exception):
    pass


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_tsv(path):
    """Rows of a TSV as dicts, comment lines skipped."""
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def read_cells(folder):
    cells = {row["instance"]: row for row in read_tsv(os.path.join(folder, "cells_all.tsv"))}
    added = {row["instance"]: row for row in read_tsv(os.path.join(folder, "added_cells.tsv"))}
    for name, row in added.items():
        if name not in cells or cells[name]["origin"] != "added":
            raise Failure(f"{name} is in added_cells.tsv but not an added cell of cells_all.tsv")
    return cells, added


def macro_additions(limits_path, reports):
    """Power in mW that sign-off adds to each instance of a macro master."""
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    additions = dict(limits.get("power", {}).get("macro_mw", {}))
    for item in reports:
        name, _, path = item.partition("=")
        if not path:
            raise Failure(f"--macro-report {item}: expected NAME=REPORT")
        with open(path) as handle:
            figure = json.load(handle).get("figures", {}).get("power_mw")
        if figure is None:
            raise Failure(f"{path} has no power_mw figure")
        additions[name] = float(figure)
    return additions


def signoff_group(row, added):
    """Sign-off's own group of an instance, for the checks: clock network
    cells, registers, macros and the rest."""
    if row["kind"] in ("tile", "sram"):
        return "macro"
    if row["kind"] == "register":
        return "sequential"
    if row["kind"] == "clock gate":
        return "clock"
    if row["origin"] == "added" and added[row["instance"]]["cause"] == "clock":
        return "clock"
    return "combinational"


def group_of(row, added):
    """Group of a cell's internal and leakage power. Flops that the flow
    adds (spare flops) stay apart from the spare gates, since sign-off
    counts them as sequential."""
    if row["origin"] == "added":
        cause = added[row["instance"]]["cause"]
        if row["kind"] == "register":
            return "spare flops" if cause == "spare" else "registers"
        if cause not in CAUSE_GROUPS:
            raise Failure(f"{row['instance']}: no group for the cause '{cause}'")
        return CAUSE_GROUPS[cause]
    if row["kind"] not in KIND_GROUPS:
        raise Failure(f"{row['instance']}: no group for the kind '{row['kind']}'")
    return KIND_GROUPS[row["kind"]]


def add(table, key, internal, switching, leakage, count=0, added=0.0):
    """Entries are [cells, internal, switching, leakage, added by sign-off]."""
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += count
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += added


def measure(args):
    cells, added = read_cells(args.cells)
    instances_path = os.path.join(args.power, "instances.tsv")
    report_path = args.report or os.path.join(args.power, "..", "report.json")
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    additions = macro_additions(args.limits, args.macro_report)

    # Each instance in its cells' group (table 1) and, with its switching
    # power moved to the wires it drives, in the groups of table 2
    by_cells = {}
    by_parts = {}
    by_class = {}
    by_side = {}
    by_signoff = {}
    seen = set()
    problems = []
    macro_counts = {}
    for row in read_tsv(instances_path):
        name = row["instance"]
        if name not in cells:
            problems.append(f"{name} ({row['cell']}): not in the classification")
            continue
        cell = cells[name]
        seen.add(name)
        if cell["master"] != row["cell"]:
            problems.append(f"{name}: master {cell['master']} in the classification, {row['cell']} in sign-off")
            continue
        internal = float(row["internal_w"]) * 1e3
        switching = float(row["switching_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        total = float(row["total_w"]) * 1e3
        if abs(internal + switching + leakage - total) > 1e-6:
            problems.append(f"{name}: parts add to {internal + switching + leakage} mW, total {total} mW")
        try:
            group = group_of(cell, added)
        except Failure as failure:
            problems.append(str(failure))
            continue
        add(by_cells, group, internal, switching, leakage, 1)
        add(by_parts, group, internal, 0.0, leakage, 1)
        add(by_signoff, signoff_group(cell, added), internal, switching, leakage, 1)
        wires = "clock wires" if cell["output_net"] == "clock" else "signal wires"
        add(by_parts, wires, 0.0, switching, 0.0)
        if cell["master"] in additions:
            macro_counts[cell["master"]] = (group, macro_counts.get(cell["master"], (group, 0))[1] + 1)
        if cell["origin"] == "added":
            info = added[name]
            add(by_class, (info["net_class"], info["cause"]), internal, switching, leakage, 1)
            if info["cause"] == "hold":
                add(by_side, info["port_side"], internal, switching, leakage, 1)
    for name in cells:
        if name not in seen:
            problems.append(f"{name} ({cells[name]['master']}): in the classification, not in sign-off's table")
    if problems:
        raise Failure(f"{len(problems)} instances cannot be grouped:\n  " + "\n  ".join(problems[:50]))

    # Macros with sign-off's own addition: each SRAM its macro_mw, each
    # tile its own run's power
    for master, each in additions.items():
        if master not in macro_counts:
            raise Failure(f"sign-off adds power to {master}, which has no instance here")
        group, count = macro_counts[master]
        add(by_cells, group, 0.0, 0.0, 0.0, 0, count * each)
        add(by_parts, group, 0.0, 0.0, 0.0, 0, count * each)
        add(by_signoff, "macro", 0.0, 0.0, 0.0, 0, count * each)

    # Checks against sign-off's figures
    def total_of(table, keys=None):
        return sum(sum(entry[1:]) for key, entry in table.items() if keys is None or key in keys)

    checks = []
    checks.append(("power_mw", figures["power_mw"], total_of(by_parts)))
    checks.append(("power_mw, table 1", figures["power_mw"], total_of(by_cells)))
    for name, label in (("clock", "clock tree buffers and clock gates"), ("sequential", "registers"),
                        ("macro", "tiles and SRAMs"), ("combinational", "every other cell")):
        checks.append((f"{name}_power_mw ({label})", figures[f"{name}_power_mw"], total_of(by_signoff, {name})))
    grand = total_of(by_parts)

    return {
        "by_cells": by_cells, "by_parts": by_parts, "by_class": by_class, "by_side": by_side,
        "checks": checks, "grand": grand, "figures": figures, "additions": additions,
        "macro_counts": macro_counts,
        "inputs": [instances_path, report_path, args.limits, *[item.partition("=")[2] for item in args.macro_report],
                   os.path.join(args.cells, "cells_all.tsv"), os.path.join(args.cells, "added_cells.tsv")],
    }


def table_lines(table, order, label_width=36):
    lines = []
    lines.append(f"{'group':<{label_width}} {'cells':>7} {'internal':>10} {'switching':>10} "
                 f"{'leakage':>10} {'added':>10} {'total':>10} {'share':>7}")
    grand = sum(sum(entry[1:]) for entry in table.values())
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for key in order:
        if key not in table:
            continue
        count, internal, switching, leakage, added = table[key]
        total = internal + switching + leakage + added
        lines.append(f"{key:<{label_width}} {count:>7d} {internal:>10.3f} {switching:>10.3f} "
                     f"{leakage:>10.3f} {added:>10.3f} {total:>10.3f} {100 * total / grand:>6.2f}%")
        sums = [a + b for a, b in zip(sums, table[key])]
    lines.append(f"{'total':<{label_width}} {sums[0]:>7d} {sums[1]:>10.3f} {sums[2]:>10.3f} "
                 f"{sums[3]:>10.3f} {sums[4]:>10.3f} {sum(sums[1:]):>10.3f} {100.0:>6.2f}%")
    return lines


def write(result, args):
    by_cells, by_parts = result["by_cells"], result["by_parts"]
    lines = [
        "Power by group, from sign-off's power of each instance",
        "generated by scripts/r2/power_groups.py; do not edit",
        "",
        "Inputs (md5):",
    ]
    for path in result["inputs"]:
        lines.append(f"  {md5(path)}  {os.path.normpath(path)}")
    additions = ", ".join(f"{master} {each:.4f} mW x {result['macro_counts'][master][1]}"
                          for master, each in result["additions"].items())
    lines += [
        "",
        "Columns, in mW on sign-off's workload: internal is the cells' own switching power",
        "(internal nodes and short circuit, clock pins of registers included); switching is",
        "the power of charging the nets that the cells drive, wire and load pins together,",
        "which sign-off charges to the net's driver; leakage is static; added is what sign-off",
        "adds to a macro instance beyond its Liberty figures; total is their sum; share is of",
        "the table's total. Nets driven by a port count with no instance and are not in",
        "sign-off's total either. cells counts instances.",
        f"Sign-off adds to each macro instance: {additions}.",
        "",
        "Table 1. Each cell group with the switching power of the nets it drives",
        "",
    ]
    order1 = [group for group in GROUP_ORDER if group in by_cells] + \
        sorted(key for key in by_cells if key not in GROUP_ORDER)
    lines += table_lines(by_cells, order1)
    lines += [
        "",
        "Table 2. Switching power as wires: clock wires are the nets that clock tree buffers",
        "and clock gates drive (the clock nets), signal wires every other net; each cell",
        "group keeps its internal and leakage power",
        "",
    ]
    order2 = [group for group in GROUP_ORDER if group in by_parts] + \
        sorted(key for key in by_parts if key not in GROUP_ORDER)
    lines += table_lines(by_parts, order2)
    lines += ["", "Table 3. Added cells by net class and cause, switching included", ""]
    class_table = {f"{net_class} / {cause}": entry for (net_class, cause), entry in result["by_class"].items()}
    lines += table_lines(class_table, sorted(class_table), label_width=52)
    lines += ["", "Table 4. Hold cells by input port group (output: before an output port;",
              "-: register to register), switching included", ""]
    lines += table_lines(result["by_side"], ["tx_in", "sym_*", "h*", "others", "output", "-"])
    lines += ["", "Checks against sign-off's figures (mW)", ""]
    failed = 0
    for name, wanted, got in result["checks"]:
        ok = abs(wanted - got) <= TOLERANCE_MW
        failed += not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} {name:<54} sign-off {wanted:10.4f} groups {got:10.4f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    tsv = os.path.splitext(args.out)[0] + ".tsv"
    with open(tsv, "w") as handle:
        handle.write("# generated by scripts/r2/power_groups.py; do not edit\n")
        handle.write("table\tgroup\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tadded_mw\ttotal_mw\n")
        for name, table, order in (("cells", by_cells, order1), ("wires", by_parts, order2)):
            for key in order:
                count, internal, switching, leakage, added = table[key]
                handle.write(f"{name}\t{key}\t{count}\t{internal:.6f}\t{switching:.6f}\t{leakage:.6f}\t"
                             f"{added:.6f}\t{internal + switching + leakage + added:.6f}\n")
    print("\n".join(lines))
    return failed


def main():
    parser = argparse.ArgumentParser(description="Sign-off power split by cell group")
    parser.add_argument("--cells", required=True, help="folder of classify_cells.tcl")
    parser.add_argument("--power", required=True, help="sign-off power folder (instances.tsv)")
    parser.add_argument("--report", help="sign-off report.json (default: the power folder's run)")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--macro-report", action="append", default=[],
                        help="NAME=REPORT: a hardened block's own sign-off report")
    parser.add_argument("--out", required=True, help="text file of the tables")
    args = parser.parse_args()
    try:
        result = measure(args)
    except (Failure, OSError, KeyError, ValueError) as failure:
        print(f"power_groups: FAIL {failure}")
        return 1
    failed = write(result, args)
    if failed:
        print(f"power_groups: FAIL {failed} figures differ from sign-off's by over {TOLERANCE_MW} mW")
        return 1
    print(f"power_groups: groups add to {result['grand']:.3f} mW, sign-off's power_mw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
