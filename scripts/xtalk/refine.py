#!/usr/bin/env python3
"""refine.py : the bound's parasitics sets, before and after refinement

Usage:
  refine.py --spef S.spef --late L.spef --early E.spef --summary OUT.txt
            [--drivers drivers.tsv --sdc effective.sdc --dropped OUT.tsv.gz --mode func|shift]

Without --drivers it writes the unrefined sets of the delay bound (the
architecture, section 12, item 3): every coupling at twice its value in the
late set and at zero in the early set.

With --drivers (the driver table of an unrefined timer session of the same
layout, mode and corner, scripts/xtalk/bound.tcl) it refines, only by means
that the same timing shows (section 12, item 4):
  1. Quiet aggressor: a net whose driver the mode's case analysis holds at 0
     or 1 cannot switch; its coupling is a capacitance to ground (x1 in both
     sets).
  2. Scan-only net in func: the scan input ports and the buffers and
     inverters behind them carry only scan data, which the tester does not
     apply in the functional mode; with --mode func such a net is quiet as
     well (x1 in both sets). A net that any functional source also drives
     is not.
  3. Windows apart: within one clock, an aggressor whose switching window
     does not overlap the victim's cannot switch while the victim does; its
     coupling is x1 in both sets. A window runs from the earliest to the
     latest arrival after each clock edge, widened on both sides by the
     net's slowest transition, and repeats with the clock's period. Nets of
     different clocks always overlap (clk_core and clk_fab are
     asynchronous), as does a net with no window or no driver row.
Every other coupling stays x2 late and x0 early. The windows come from the
unrefined bound, whose early arrivals are the earliest and late arrivals
the latest that any refinement can give, so each window only narrows after
refinement and a dropped aggressor stays apart.

Each dropped pair is written to --dropped with its reason. The script fails
on a SPEF line it cannot read, a driver table line it cannot read, a clock
without a period, or a net of the table missing from the SPEF.
"""

import argparse
import collections
import fnmatch
import gzip
import re
import sys

import spef as spef_module

WINDOW = re.compile(r"^(?P<clock>.+)(?P<edge>[\^v])(?P<transition>[rf]):(?P<low>-?[0-9.]+):(?P<high>-?[0-9.]+)$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+)")


def plain(name):
    """A name without the escapes that SPEF writes and the timer does not."""
    return name.replace("\\", "")


def timer_pin(pin):
    """A SPEF pin 'inst:PIN' as the timer names it, 'inst/PIN'; a port stays."""
    head, sep, tail = pin.rpartition(":")
    return plain(head + "/" + tail) if sep else plain(pin)


def read_periods(path):
    periods = {}
    with open(path) as handle:
        for line in handle:
            match = CLOCK.match(line)
            if match:
                periods[match.group(1)] = float(match.group(2))
    if not periods:
        raise SystemExit(f"refine: no clock in {path}")
    return periods


def read_drivers(path):
    """Driver table: pin -> (state, {clock: [(low, high)]}, slowest slew)."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["driver", "net", "cell", "clock_network", "state", "windows", "slew_min_ps", "slew_max_ps"]
        if header != expected:
            raise SystemExit(f"refine: {path}: header {header} is not {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise SystemExit(f"refine: {path}:{number}: {len(fields)} fields")
            driver, _, _, _, state, windows, _, slow = fields
            if state not in ("switching", "const0", "const1"):
                raise SystemExit(f"refine: {path}:{number}: state '{state}' not known")
            spans = collections.defaultdict(list)
            if windows != "-":
                for item in windows.split(","):
                    match = WINDOW.match(item)
                    if not match:
                        raise SystemExit(f"refine: {path}:{number}: window '{item}' not understood")
                    spans[match.group("clock")].append((float(match.group("low")), float(match.group("high"))))
            slew = 0.0 if slow == "-" else float(slow)
            rows[plain(driver)] = (state, dict(spans), slew)
    if not rows:
        raise SystemExit(f"refine: {path}: no driver")
    return rows


def apart(first, second, period):
    """True when two windows on a circle of one period never meet."""
    (a0, a1), (b0, b1) = first, second
    length_a, length_b = a1 - a0, b1 - b0
    if length_a + length_b >= period:
        return False
    offset = (b0 - a0) % period
    return not (offset <= length_a or offset + length_b >= period)


SCAN_PORTS = "scan_in*"
REPEATERS = re.compile(r"^(BUF|INV|HB|CKINV)")


def scan_only_nets(spef):
    """Nets that only the scan input ports drive, through buffers and inverters."""
    output_net = {}
    for net in spef.nets.values():
        for kind, pin, _, _ in net.drivers():
            if kind == "I":
                output_net[pin.rpartition(":")[0]] = net.name
    found = set()
    queue = [net.name for net in spef.nets.values()
             if any(kind == "P" and fnmatch.fnmatchcase(plain(pin), SCAN_PORTS) for kind, pin, _, _ in net.drivers())]
    while queue:
        name = queue.pop()
        if name in found:
            continue
        found.add(name)
        for kind, pin, _, cell in spef.nets[name].loads():
            inst = pin.rpartition(":")[0]
            if kind == "I" and REPEATERS.match(cell or "") and inst in output_net:
                queue.append(output_net[inst])
    return found


class Windows:
    """Each net's state and widened windows, keyed by the SPEF's net name."""

    def __init__(self, spef, drivers, periods, scan_only):
        self.periods = periods
        self.scan_only = scan_only
        self.nets = {}
        self.missing = 0
        for net in spef.nets.values():
            pins = [timer_pin(pin[1]) for pin in net.drivers()]
            found = [drivers[pin] for pin in pins if pin in drivers]
            if not found:
                self.missing += 1
                continue
            states = {row[0] for row in found}
            spans = collections.defaultdict(list)
            for state, clocks, slew in found:
                for clock, items in clocks.items():
                    for low, high in items:
                        spans[clock].append((low - slew, high + slew))
            state = states.pop() if len(states) == 1 else "switching"
            self.nets[net.name] = (state, dict(spans))
        for clock in {clock for _, spans in self.nets.values() for clock in spans}:
            if clock != "unclocked" and clock not in periods:
                raise SystemExit(f"refine: clock {clock} has no period in the constraints")

    def reason(self, victim, aggressor):
        """Why a coupling drops out, or None when it stays."""
        if aggressor in self.scan_only:
            return "scan-only"
        other = self.nets.get(aggressor)
        if other is None:
            return None
        if other[0] in ("const0", "const1"):
            return "quiet"
        own = self.nets.get(victim)
        if own is None or not own[1] or not other[1]:
            return None
        if set(own[1]) != set(other[1]) or len(own[1]) != 1 or "unclocked" in own[1]:
            return None
        clock = next(iter(own[1]))
        period = self.periods[clock]
        for first in own[1][clock]:
            for second in other[1][clock]:
                if not apart(first, second, period):
                    return None
        return "windows"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--drivers")
    parser.add_argument("--sdc")
    parser.add_argument("--dropped")
    parser.add_argument("--mode", choices=["func", "shift"])
    args = parser.parse_args()

    try:
        spef = spef_module.parse(args.spef)
    except spef_module.SpefError as error:
        raise SystemExit(f"refine: {error}")

    lines = [f"SPEF {args.spef}: design {spef.design}, {len(spef.nets)} nets"]
    if not args.drivers:
        spef_module.write_scaled(spef, args.late, lambda victim, aggressor: 2.0)
        spef_module.write_scaled(spef, args.early, lambda victim, aggressor: 0.0)
        lines.append("unrefined: every coupling x2 late, x0 early")
        write_summary(args.summary, lines)
        return 0

    if not (args.sdc and args.dropped and args.mode):
        raise SystemExit("refine: --drivers needs --sdc, --dropped and --mode")
    periods = read_periods(args.sdc)
    drivers = read_drivers(args.drivers)
    scan_only = scan_only_nets(spef) if args.mode == "func" else set()
    windows = Windows(spef, drivers, periods, scan_only)
    lines.append(f"mode {args.mode}: {len(scan_only)} scan-only nets quiet")
    lines.append(f"driver table {args.drivers}: {len(drivers)} drivers; "
                 f"SPEF nets without a driver row: {windows.missing} (kept x2/x0)")
    lines.append("clock periods (ps): " + ", ".join(f"{clock} {period:g}" for clock, period in sorted(periods.items())))

    counts = collections.Counter()
    capacitance = collections.Counter()
    decided = {}
    with gzip.open(args.dropped, "wt") as dropped:
        dropped.write("victim\taggressor\tfF\treason\n")
        for net in spef.nets.values():
            for own, other, value in net.couplings:
                aggressor = spef.other_net(net, own, other)
                key = (net.name, aggressor)
                if key not in decided:
                    decided[key] = windows.reason(net.name, aggressor)
                reason = decided[key]
                counts[reason or "kept"] += 1
                capacitance[reason or "kept"] += value
                if reason:
                    dropped.write(f"{net.name}\t{aggressor}\t{value:.5f}\t{reason}\n")

    def factor(late):
        def scale(victim, aggressor):
            if decided.get((victim, aggressor)):
                return 1.0
            return 2.0 if late else 0.0
        return scale

    spef_module.write_scaled(spef, args.late, factor(True))
    spef_module.write_scaled(spef, args.early, factor(False))
    total = sum(capacitance.values())
    for reason in ("kept", "quiet", "scan-only", "windows"):
        share = 100.0 * capacitance[reason] / total if total else 0.0
        lines.append(f"couplings {reason:8s} {counts[reason]:9d}  {capacitance[reason]:12.2f} fF  {share:6.2f}%")
    write_summary(args.summary, lines)
    return 0


def write_summary(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
