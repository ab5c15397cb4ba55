#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# glitch.py : crosstalk glitch on held nets against receivers' margins
# -----------------------------------------------------------------------------
# Usage: glitch.py --spef FILE --nets NETS.tsv --margins TSV --corner SS|TT|FF
#                  --liberty FILE [--liberty FILE ...] --out PREFIX
#                  [--periods clk_core=833.333,clk_fab=2500]
#                  [--require clock,data,scan_enable,icg_enable,reset]
# Writes PREFIX.rpt (verdict, worst nets, counts by class), PREFIX.tsv
# (every net above 50% of its margin) and PREFIX_quiet.tsv (aggressors
# dropped as quiet, with the reason). Exits 1 when a net's peak exceeds its
# margin and when the check cannot run: a missing file, an unparsed line,
# a net of the timing dump missing from the SPEF, a SPEF net with loads
# missing from the dump, a cell missing from the Liberty, a class missing
# from the margin table, or a required receiver class with no pin checked.
#
# Method
#   1. Victims: every net of the SPEF that has a receiver, held by its
#      driver. A switching or untimed net is checked held low and held
#      high, a const0 net held low only and a const1 net held high only.
#   2. Holding resistance R: the driver's output tables in the corner's
#      Liberty, fall tables for a net held low and rise tables for a net
#      held high. In the row of the smallest input slew, the last segment's
#      slope against load gives R twice, as delay slope / ln 2 and as
#      transition slope / ln 9 (a 10-90% edge of an RC step); the larger
#      is taken, and the largest over the output's timing arcs. The net's
#      wire resistance, the sum of all its SPEF resistors, is added as a
#      bound. An input port takes its driving cell; a driver without such
#      tables (tie cells, a port without a driving cell) takes the largest
#      R of the dump's drivers, and is listed.
#   3. Ctot: the victim's total capacitance in the SPEF (ground and every
#      coupling) plus its receivers' pin capacitances from the Liberty.
#   4. Aggressors: every net coupled to the victim. A const0 or const1 net
#      is quiet and drops out (listed with its reason), except clock nets,
#      which always switch. An aggressor's edge is its fastest transition
#      (slew_min_ps); an untimed aggressor, or one without a slew, takes
#      the fastest slew of the dump. tr is the full 0-100% ramp,
#      slew / 0.8 for the 10-90% slew.
#   5. Peak of one aggressor: Vp = VDD * R*Cc/tr * (1 - exp(-tr/(R*Ctot))),
#      a ramp through Cc into the RC-held victim, with Cc the sum of the
#      victim's couplings to that aggressor.
#   6. Aggressors that may switch together add up. Aggressors of one clock
#      with a period given by --periods and both arrivals known have a
#      window [early - slew_max, late + slew_max] taken modulo the period;
#      within each clock the peak is the largest sum over the windows that
#      meet at one instant. Every other aggressor (untimed, without
#      arrivals, of several clocks or of a clock without a period) is
#      always counted. The clocks' sums add, since clocks of different
#      domains always overlap.
#   7. Check: the peak against the margin of every receiving pin's class at
#      the corner (the class_min row of the margin table), NML for a net
#      held low and NMH for a net held high. The pin class comes from the
#      Liberty: a clock pin is 'clock'; a flop's D, SI and SE are 'data',
#      'scan_in' and 'scan_enable'; a clock gate's enable and test pins
#      'icg_enable'; a combinational input is 'clock' on a clock net,
#      'reset' on a reset net and 'logic' otherwise. An output port, a
#      macro pin and a pin of a cell without a transistor analysis
#      (NOT_ANALYSED) take the lowest margin of every class.
#   Not modelled: a glitch propagated through the receiving gate, and the
#   victim's own window (every victim is taken as held when its aggressors
#   switch). Both leave the check on the safe side or are outside a DC
#   margin check.
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import spef  # noqa: E402

DUMP_COLUMNS = ["net", "driver", "driver_cell", "clocks", "early_ps", "late_ps",
                "slew_min_ps", "slew_max_ps", "state", "class"]
STATES = {"switching", "const0", "const1", "untimed"}
# Net classes are the dump's own words (clock, feeder, return, llr_write,
# llr_read, pass_through, format, scan, reset, tile, other); only clock and
# reset change a receiver's class
NET_CLASS = re.compile(r"[a-z_]+")
ALWAYS_SWITCHING = {"clock"}
RECEIVER_CLASSES = ["data", "scan_in", "scan_enable", "clock", "icg_enable", "reset", "logic"]
LOWEST = "lowest"
# Cells whose pins the margin table does not analyse (margin.py says why)
NOT_ANALYSED = {"DFFASRHQNx1"}
REPORT_RATIO = 0.5
WORST_LISTED = 25


class CheckError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


def plain(name):
    """A net name without SPEF or DEF escapes, so that both sides compare."""
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_dump(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != DUMP_COLUMNS:
            raise CheckError(f"{path}:1: header is not {' '.join(DUMP_COLUMNS)}")
        for line_number, raw in enumerate(handle, 2):
            if not raw.strip():
                continue
            fields = raw.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(DUMP_COLUMNS):
                raise CheckError(f"{where}: unparsed line ({len(fields)} fields)")
            row = dict(zip(DUMP_COLUMNS, fields))
            if row["state"] not in STATES or not NET_CLASS.fullmatch(row["class"]):
                raise CheckError(f"{where}: unparsed line (state '{row['state']}', class '{row['class']}')")
            for key in ("early_ps", "late_ps", "slew_min_ps", "slew_max_ps"):
                row[key] = number(row[key], where)
            row["clocks"] = [] if row["clocks"] == "-" else row["clocks"].split(",")
            name = plain(row["net"])
            if name in nets:
                raise CheckError(f"{where}: net {row['net']} listed twice")
            nets[name] = row
    if not nets:
        raise CheckError(f"{path}: no net")
    return nets


def read_margins(path, corner):
    """class -> (NML, NMH) in V, from the class_min rows of the corner."""
    rows = {}
    lowest = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["corner", "class", "cell", "pin", "nml_mv", "nmh_mv"]:
        raise CheckError(f"{path}: no table header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}: unparsed line '{line[:60]}'")
        if fields[0] != corner:
            continue
        nml, nmh = number(fields[4], path) / 1000.0, number(fields[5], path) / 1000.0
        if fields[2] == "class_min":
            rows[fields[1]] = (nml, nmh)
        else:
            low = lowest.get(fields[1], (nml, nmh))
            lowest[fields[1]] = (min(low[0], nml), min(low[1], nmh))
    for name in RECEIVER_CLASSES:
        if name not in rows:
            raise CheckError(f"{path}: no class_min row for class {name} at {corner}")
        if abs(rows[name][0] - lowest[name][0]) > 1e-4 or abs(rows[name][1] - lowest[name][1]) > 1e-4:
            raise CheckError(f"{path}: class_min of {name} at {corner} is not the lowest of its rows")
    rows[LOWEST] = (min(value[0] for value in rows.values()), min(value[1] for value in rows.values()))
    return rows


# -----------------------------------------------------------------------------
# Drivers and receivers
# -----------------------------------------------------------------------------
def holding_resistance(cell, pin_name, level):
    """kohm holding the output at 'level' (0 or 1), or None without tables."""
    pin = cell.pins.get(pin_name)
    if pin is None:
        return None
    delay_kind, transition_kind = ("cell_rise", "rise_transition") if level else ("cell_fall", "fall_transition")
    best = None
    for kind, scale in ((delay_kind, math.log(2.0)), (transition_kind, math.log(9.0))):
        for slews, loads, rows in pin.tables[kind]:
            row = rows[0]
            if len(loads) < 2 or loads[-1] <= loads[-2]:
                continue
            slope = (row[-1] - row[-2]) / (loads[-1] - loads[-2])
            value = slope / scale
            best = value if best is None else max(best, value)
    return best


def receiver_class(cell, pin_name, net_class):
    base = cell.name.split("_ASAP7")[0]
    if base in NOT_ANALYSED:
        return LOWEST
    pin = cell.pins.get(pin_name)
    if pin is None:
        raise CheckError(f"{cell.name} has no pin {pin_name} in the Liberty")
    if pin.clock:
        return "clock"
    if cell.gate and (pin.gate_enable or pin.gate_test):
        return "icg_enable"
    if cell.sequential:
        roles = {"D": "data", "SI": "scan_in", "SE": "scan_enable"}
        if pin_name in roles:
            return roles[pin_name]
        return LOWEST
    if net_class == "clock":
        return "clock"
    if net_class == "reset":
        return "reset"
    return "logic"


# -----------------------------------------------------------------------------
# Peak
# -----------------------------------------------------------------------------
def ramp_peak(supply, resistance, coupling, total, rise_time):
    """Peak (V) of a ramp of rise_time (ps) through coupling (fF) into R (kohm) and Ctot (fF)."""
    tau = resistance * total
    if rise_time <= 0.0:
        return supply * coupling / total
    return supply * resistance * coupling / rise_time * (1.0 - math.exp(-rise_time / tau))


def combined(aggressors, periods):
    """Sum of the peaks that may meet at one instant; aggressors are
    (peak, clocks, early, late, slew_max)."""
    always = 0.0
    by_clock = {}
    for peak, clocks, early, late, slew in aggressors:
        period = periods.get(clocks[0]) if len(clocks) == 1 else None
        if period is None or early is None or late is None:
            always += peak
            continue
        start = early - (slew or 0.0)
        end = late + (slew or 0.0)
        if end - start >= period:
            always += peak
            continue
        by_clock.setdefault(clocks[0], []).append((peak, start % period, (end - start), period))
    total = always
    for windows in by_clock.values():
        best = 0.0
        for _, instant, _, period in windows:
            summed = 0.0
            for peak, start, length, _ in windows:
                if (instant - start) % period <= length:
                    summed += peak
            best = max(best, summed)
        total += best
    return total


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def run(args):
    for path in [args.spef, args.nets, args.margins] + args.liberty:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    periods = {}
    if args.periods:
        for item in args.periods.split(","):
            name, _, value = item.partition("=")
            periods[name] = number(value, "--periods")

    parasitics = spef.parse(args.spef)
    dump = read_dump(args.nets)
    margins = read_margins(args.margins, args.corner)

    # Names on both sides
    spef_nets = {plain(name): net for name, net in parasitics.nets.items()}
    missing = sorted(name for name in dump if name not in spef_nets)
    if missing:
        raise CheckError(f"{len(missing)} nets of the dump are not in the SPEF, first {missing[0]}")
    unlisted = sorted(name for name, net in spef_nets.items() if net.loads() and name not in dump)
    if unlisted:
        raise CheckError(f"{len(unlisted)} SPEF nets with loads are not in the dump, first {unlisted[0]}")

    cells = set()
    for row in dump.values():
        cells.add(row["driver_cell"].split(":", 1)[1] if row["driver_cell"].startswith("port:") else row["driver_cell"])
    for net in spef_nets.values():
        cells.update(pin[3] for pin in net.pins if pin[0] == "I" and pin[3])
    cells.discard("-")
    library = liberty.Library(args.liberty, cells)
    absent = sorted(cells - set(library.cells))
    if absent:
        raise CheckError(f"{len(absent)} cells are not in the Liberty, first {absent[0]}")
    supply = library.supply

    # Holding resistance of each driver
    fallback = []
    resistance = {}
    for name, row in dump.items():
        cell_name = row["driver_cell"]
        pin_name = row["driver"].rsplit("/", 1)[-1]
        if cell_name.startswith("port:"):
            cell_name = cell_name.split(":", 1)[1]
            pin_name = None
        values = None
        if cell_name != "-":
            cell = library.cells[cell_name]
            if pin_name is None:
                outputs = [pin for pin in cell.pins.values() if pin.direction == "output"]
                pin_name = outputs[0].name if len(outputs) == 1 else None
            if pin_name is not None:
                values = (holding_resistance(cell, pin_name, 0), holding_resistance(cell, pin_name, 1))
        if values is None or None in values:
            fallback.append(name)
            continue
        resistance[name] = values
    if not resistance:
        raise CheckError("no driver with holding tables")
    largest = (max(value[0] for value in resistance.values()), max(value[1] for value in resistance.values()))
    for name in fallback:
        resistance[name] = largest

    fastest = min(row["slew_min_ps"] for row in dump.values() if row["slew_min_ps"])

    # Couplings by victim and aggressor
    couplings = {}
    for victim, aggressor, value in spef.coupling_table(parasitics):
        key = (plain(victim), plain(aggressor))
        couplings[key] = couplings.get(key, 0.0) + value
    by_victim = {}
    for (victim, aggressor), value in couplings.items():
        by_victim.setdefault(victim, []).append((aggressor, value))

    results = []
    quiet = []
    unreceived = 0
    pins_by_class = {}
    nets_by_class = {}
    for name, net in spef_nets.items():
        receivers = []
        row = dump.get(name)
        net_class = row["class"] if row else "other"
        for kind, pin, direction, cell_name in net.loads():
            if kind == "P":
                receivers.append((pin, LOWEST, 0.0))
                continue
            if not cell_name or cell_name not in library.cells:
                receivers.append((pin, LOWEST, 0.0))
                continue
            cell = library.cells[cell_name]
            pin_name = pin.rsplit(":", 1)[-1]
            capacitance = cell.pins[pin_name].capacitance if pin_name in cell.pins else 0.0
            receivers.append((pin, receiver_class(cell, pin_name, net_class), capacitance))
        if not receivers:
            unreceived += 1
            continue
        for _, class_name, _ in receivers:
            pins_by_class[class_name] = pins_by_class.get(class_name, 0) + 1
        nets_by_class[net_class] = nets_by_class.get(net_class, 0) + 1

        total = net.total + sum(capacitance for _, _, capacitance in receivers)
        wire = net.wire_res() / 1000.0
        levels = [0, 1]
        if row["state"] == "const0" and net_class not in ALWAYS_SWITCHING:
            levels = [0]
        elif row["state"] == "const1" and net_class not in ALWAYS_SWITCHING:
            levels = [1]

        # Aggressors that may switch
        active = []
        for aggressor, value in by_victim.get(name, []):
            if value <= 0.0:
                continue
            other = dump.get(aggressor)
            if other is None:
                other = {"state": "untimed", "class": "other", "slew_min_ps": None, "clocks": [],
                         "early_ps": None, "late_ps": None, "slew_max_ps": None}
            if other["state"] in ("const0", "const1") and other["class"] not in ALWAYS_SWITCHING:
                quiet.append((name, aggressor, value, f"{other['state']} by the mode's case analysis"))
                continue
            slew = other["slew_min_ps"] if other["state"] != "untimed" and other["slew_min_ps"] else fastest
            timed = other["state"] != "untimed"
            active.append((aggressor, value, slew / 0.8, other["clocks"] if timed else [],
                           other["early_ps"] if timed else None, other["late_ps"] if timed else None,
                           other["slew_max_ps"]))

        for level in levels:
            held = resistance[name][level] + wire
            peaks = [(ramp_peak(supply, held, value, total, rise), clocks, early, late, slew_max)
                     for _, value, rise, clocks, early, late, slew_max in active]
            peak = combined(peaks, periods)
            worst = None
            for pin, class_name, _ in receivers:
                margin = margins[class_name][0 if level == 0 else 1]
                ratio = peak / margin
                if worst is None or ratio > worst[0]:
                    worst = (ratio, margin, class_name, pin)
            results.append({
                "net": name, "level": "low" if level == 0 else "high", "peak": peak, "margin": worst[1],
                "ratio": worst[0], "receiver": worst[2], "pin": worst[3], "class": net_class,
                "resistance": held, "total": total, "coupled": sum(item[1] for item in active),
                "aggressors": len(active),
            })

    missing_classes = [name for name in args.require.split(",") if name and not pins_by_class.get(name)]
    if missing_classes:
        raise CheckError(f"no receiving pin of the required classes {', '.join(missing_classes)} was checked")
    return results, quiet, fallback, pins_by_class, nets_by_class, unreceived, supply, margins


def write_outputs(args, outcome):
    results, quiet, fallback, pins_by_class, nets_by_class, unreceived, supply, margins = outcome
    failing = [item for item in results if item["ratio"] > 1.0]
    ranked = sorted(results, key=lambda item: -item["ratio"])
    verdict = "FAIL" if failing else "PASS"

    with open(args.out + ".tsv", "w") as handle:
        handle.write("# Generated by scripts/xtalk/glitch.py: nets above 50% of their margin\n")
        handle.write("net\tlevel\tpeak_mv\tmargin_mv\tratio\treceiver_class\treceiver_pin\tnet_class"
                     "\tr_kohm\tctot_ff\tcc_ff\taggressors\n")
        for item in ranked:
            if item["ratio"] <= REPORT_RATIO:
                break
            handle.write(f"{item['net']}\t{item['level']}\t{item['peak'] * 1000:.1f}\t{item['margin'] * 1000:.1f}"
                         f"\t{item['ratio']:.3f}\t{item['receiver']}\t{item['pin']}\t{item['class']}"
                         f"\t{item['resistance']:.3f}\t{item['total']:.3f}\t{item['coupled']:.3f}\t{item['aggressors']}\n")
    with open(args.out + "_quiet.tsv", "w") as handle:
        handle.write("# Generated by scripts/xtalk/glitch.py: aggressors dropped as quiet\n")
        handle.write("victim\taggressor\tcc_ff\treason\n")
        for victim, aggressor, value, reason in quiet:
            handle.write(f"{victim}\t{aggressor}\t{value:.4f}\t{reason}\n")

    lines = [f"glitch check: {verdict}: {len(failing)} of {len(results)} held levels over their margin, "
             f"worst ratio {ranked[0]['ratio']:.3f} ({ranked[0]['net']}, held {ranked[0]['level']})",
             f"SPEF {args.spef}", f"timing dump {args.nets}", f"margins {args.margins}, corner {args.corner}",
             f"VDD {supply * 1000:.0f} mV; periods {args.periods or 'none given'}", ""]
    lines.append("Margins used (mV)")
    lines.append(f"  {'class':14s}{'NML':>8s}{'NMH':>8s}")
    for name, (nml, nmh) in margins.items():
        lines.append(f"  {name:14s}{nml * 1000:8.1f}{nmh * 1000:8.1f}")
    lines += ["", f"Worst {WORST_LISTED} held levels by peak / margin"]
    lines.append(f"  {'ratio':>6s} {'peak':>7s} {'margin':>7s} {'level':5s} {'receiver':12s} {'class':10s} net")
    for item in ranked[:WORST_LISTED]:
        lines.append(f"  {item['ratio']:6.3f} {item['peak'] * 1000:7.1f} {item['margin'] * 1000:7.1f} "
                     f"{item['level']:5s} {item['receiver']:12s} {item['class']:10s} {item['net']}")
    lines += ["", "Receiving pins checked by class"]
    for name in RECEIVER_CLASSES + [LOWEST]:
        lines.append(f"  {name:14s}{pins_by_class.get(name, 0):8d}")
    lines += ["", "Nets checked by net class (held levels over 50% and over 100% of margin)"]
    for name in sorted(nets_by_class):
        over_half = sum(1 for item in results if item["class"] == name and item["ratio"] > REPORT_RATIO)
        over = sum(1 for item in results if item["class"] == name and item["ratio"] > 1.0)
        lines.append(f"  {name:14s}{nets_by_class[name]:8d}{over_half:8d}{over:8d}")
    lines += ["", f"Nets without a receiver (not checked): {unreceived}",
              f"Aggressor couplings dropped as quiet: {len(quiet)} (listed in {args.out}_quiet.tsv)",
              f"Drivers without holding tables, given the largest R of the dump: {len(fallback)}"]
    lines += [f"  {name}" for name in sorted(fallback)[:20]]
    if len(fallback) > 20:
        lines.append(f"  ... {len(fallback) - 20} more")
    with open(args.out + ".rpt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1]))
    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser(description="Crosstalk glitch check")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--out", required=True)
    parser.add_argument("--periods", default="")
    parser.add_argument("--require", default="clock,data,scan_enable,icg_enable,reset")
    args = parser.parse_args()
    try:
        outcome = run(args)
    except (CheckError, spef.SpefError, liberty.LibertyError, OSError, ValueError) as error:
        print(f"glitch check: FAIL: cannot run: {error}")
        return 1
    directory = os.path.dirname(args.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    return write_outputs(args, outcome)


if __name__ == "__main__":
    sys.exit(main())
