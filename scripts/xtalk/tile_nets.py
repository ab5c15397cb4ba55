#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tile_nets.py : crosstalk net edits of sdm_tile_sg12_r3 from the bound
# -----------------------------------------------------------------------------
"""Usage: tile_nets.py --spef NOMINAL.spef --out NETS.tcl [--guard PS] [--space FF] [--resize FF] [--vt PS]
                    [--hold PS] [--glitch TSV --glitch-ratio R] REPORT...

Each REPORT is a path report of scripts/xtalk/tile_paths.tcl on the
released tile (one a mode and corner), written with XT_GUARD at --guard,
and beside it the driver table of the same session (REPORT's root with
.tsv). NOMINAL.spef is the extraction that the bound scaled.

A clock net is listed when it carries a part of a reported path's clock
that the launch and capture clocks do not share, since the bound gives
credit on the common part only.

A data net counts when its driver's worst setup slack under the bound is
under --guard ps; the guard covers the paths that the new routes may slow.
The delay that a coupling adds grows with the driver's resistance, so a
net is weighed by its coupling over its driver's drive strength (the xN
of the cell's name; an input port counts as the x2 buffer that the SDC
drives it with). A data net of at least --space fF per unit of drive is
spaced from its neighbours (none without --space), and one of at least
--resize fF per unit has its driver sized up. An LVT logic driver whose
worst setup slack under the bound is under --vt ps (at most --guard)
takes its SLVT twin, of the same size and footprint. Registers keep their
cells in both cases.

Each --glitch TSV is a glitch table of the released tile (scripts/xtalk/
glitch.py). A net whose peak reaches --glitch-ratio of its receivers'
margin in any table has its driver sized up to at least the drive that
cuts its holding resistance by that ratio times 1.5. Registers are sized
too (the stage keeps those fixed on bit-slice sites); a net driven by an
input port is left out.

An endpoint whose worst hold slack under the bound is under --hold ps gets
a repeater placed in front of its pin, which delays the data of every path
into it. An endpoint that also ends a reported setup path (setup slack
under --guard) is left out and listed in the header, since the repeater
would slow that path. The early data of a hold check takes its
couplings at zero, so spacing on data nets does nothing for hold. The Tcl
file gives the lists to the layout's xtalk stage.

The script stops when a report or table is missing or failed, a report
holds another count of paths than its figure states, the guard differs
from the reports', or a pin or net is not in the SPEF."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spef as spef_reader  # noqa: E402


class ReportError(Exception):
    """A path report that cannot be read as a whole."""


# One point of a path: '  3.517   11.439   11.439 ^ clk_core (in)' or a
# pin without a capacitance, which is an input pin
POINT = re.compile(r"^\s*(?P<cap>-?\d+\.\d+)?\s+(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+"
                   r"(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\s+\((VIOLATED|MET)\)")
FIGURE = re.compile(r"^figure (\S+) (\S+)$")


class Path:
    """A failing path: its check, slack and the three parts as point lists."""

    def __init__(self, side, start, end):
        self.side = side
        self.start = start
        self.end = end
        self.slack = None
        self.parts = {"launch": [], "data": [], "capture": []}


def read_report(path):
    """Paths of one report, with the report's own counts to check against."""
    if not os.path.exists(path):
        raise ReportError(f"{path}: no report (a failed session leaves {path}.failed)")
    figures = {}
    paths = []
    side = None
    current = None
    part = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1].strip() != "PASS":
        raise ReportError(f"{path}: the session did not end with PASS")
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
            continue
        if line.startswith("== failing_"):
            side = line.split("_", 1)[1]
            continue
        if line.startswith("Startpoint:"):
            current = Path(side, line.split()[1], None)
            part = "launch"
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current.end = line.split()[1]
            continue
        if "data arrival time" in line:
            part = "capture"
            continue
        match = SLACK.match(line)
        if match:
            current.slack = float(match.group(1))
            paths.append(current)
            current = None
            continue
        match = POINT.match(line)
        if not match:
            continue
        point = (match.group("pin"), match.group("cell"), match.group("cap") is not None,
                 float(match.group("delay")))
        current.parts[part].append(point)
        # The launch clock ends at the start register's clock pin. A path
        # from an input port has no launch clock points: it starts at the
        # port, whose point is data.
        if part == "launch" and match.group("pin") == current.start:
            current.parts["data"].append(current.parts["launch"].pop())
            part = "data"
        elif part == "launch" and match.group("pin").startswith(current.start + "/"):
            part = "data"
    for side in ("setup", "hold"):
        stated = int(figures.get(f"{side}_paths", -1))
        found = sum(1 for one in paths if one.side == side)
        if stated != found:
            raise ReportError(f"{path}: {found} {side} paths read, {stated} stated")
    return paths, figures


def read_drivers(report):
    """Driver table beside a report: net -> (worst setup slack in ps, pin, cell)."""
    path = os.path.splitext(report)[0] + ".tsv"
    if not os.path.exists(path):
        raise ReportError(f"{path}: no driver table")
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "net", "cell", "setup_ps", "hold_ps"]:
            raise ReportError(f"{path}: header not understood")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ReportError(f"{path}:{number}: line not understood")
            if fields[3] == "INF":
                continue
            pin, net, cell, setup = fields[0], fields[1], fields[2], float(fields[3])
            if net not in slacks or setup < slacks[net][0]:
                slacks[net] = (setup, pin, cell)
    return slacks


# Drive strength from a cell's name: INVx2 2, NAND2x1p5 1.5, BUFx6f 6, INVxp67 0.67
DRIVE = re.compile(r"x(\d+)(?:p(\d+))?f?_ASAP7_")
DRIVE_FRACTION = re.compile(r"xp(\d+)_ASAP7_")
PORT_DRIVE = 2.0


def drive_of(cell):
    if cell == "port":
        return PORT_DRIVE
    match = DRIVE.search(cell)
    if match:
        return float(match.group(1) + ("." + match.group(2) if match.group(2) else ""))
    match = DRIVE_FRACTION.search(cell)
    if match:
        return float("0." + match.group(1))
    raise ReportError(f"no drive strength in the cell name {cell}")


# A glitch net's driver is sized for this many times its peak over margin,
# since the peak falls more slowly than the holding resistance.
GLITCH_FACTOR = 1.5


def read_glitch(paths):
    """Worst ratio of peak to margin of each net over the glitch tables."""
    worst = {}
    for path in paths:
        if not os.path.exists(path):
            raise ReportError(f"{path}: no glitch table")
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
        header = lines[0].rstrip("\n").split("\t")
        if header[:5] != ["net", "level", "peak_mv", "margin_mv", "ratio"]:
            raise ReportError(f"{path}: header not understood")
        for number, line in enumerate(lines[1:], 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{path}:{number}: line not understood")
            net = fields[0].replace("\\", "")
            worst[net] = max(worst.get(net, 0.0), float(fields[4]))
    return worst


SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


class NetIndex:
    """Nets of the SPEF by driver pin, as the timer names pins."""

    def __init__(self, nominal):
        self.spef = nominal
        self.by_pin = {}
        for pin, net in nominal.pin_net.items():
            self.by_pin[self.plain(pin)] = net

    @staticmethod
    def plain(name):
        # The SPEF writes inst:pin with escapes; the timer inst/pin without
        name = name.replace("\\", "")
        head, sep, tail = name.rpartition(":")
        return f"{head}/{tail}" if sep else name

    def net_of(self, pin):
        if pin not in self.by_pin:
            raise ReportError(f"pin {pin} has no net in {self.spef.path}")
        return self.by_pin[pin]


def driven_nets(points, index):
    """Nets driven along a list of points (output pins and input ports)."""
    return [index.net_of(pin) for pin, cell, driver, _ in points if driver]


def clock_split(path, index):
    """Nets of the launch and capture clocks that the two do not share.

    The paths share their points from the clock port to the last common
    pin; a net driven before that pin is common, and the net of the last
    common pin itself reaches the two branches apart."""
    launch = [(pin, cell, driver) for pin, cell, driver, _ in path.parts["launch"]]
    capture = [(pin, cell, driver) for pin, cell, driver, _ in path.parts["capture"]]
    shared = 0
    while shared < min(len(launch), len(capture)) and launch[shared][0] == capture[shared][0]:
        shared += 1
    own = []
    for points, start in ((launch, shared), (capture, shared)):
        begin = max(start - 1, 0)
        for pin, cell, driver in points[begin:]:
            if driver:
                own.append(index.net_of(pin))
    return own


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--guard", type=float, default=0.0)
    parser.add_argument("--space", type=float, default=None)
    parser.add_argument("--resize", type=float, default=2.0)
    parser.add_argument("--vt", type=float, default=None)
    parser.add_argument("--hold", type=float, default=None)
    parser.add_argument("--glitch", action="append", default=[])
    parser.add_argument("--glitch-ratio", type=float, default=1.0)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    try:
        nominal = spef_reader.parse(args.spef)
        index = NetIndex(nominal)
        clock_nets = collections.Counter()
        data_slack = {}
        hold_ends = {}
        setup_ends = set()
        summary = []
        for report in args.reports:
            paths, figures = read_report(report)
            for side in ("setup", "hold"):
                if float(figures.get(f"{side}_guard", "nan")) != args.guard:
                    raise ReportError(f"{report}: written with another guard than {args.guard} ps")
            worst = {"setup": None, "hold": None}
            for path in paths:
                if worst[path.side] is None or path.slack < worst[path.side]:
                    worst[path.side] = path.slack
                for net in set(clock_split(path, index)):
                    clock_nets[net] += 1
                # The endpoint's pin is the last point of the data
                end_pin = path.parts["data"][-1][0]
                if path.side == "setup":
                    setup_ends.add(end_pin)
                elif end_pin not in hold_ends or path.slack < hold_ends[end_pin]:
                    hold_ends[end_pin] = path.slack
            for net, row in read_drivers(report).items():
                if net not in data_slack or row[0] < data_slack[net][0]:
                    data_slack[net] = row
            failing = collections.Counter(one.side for one in paths if one.slack < 0)
            summary.append((os.path.basename(report), failing["setup"], worst["setup"],
                            failing["hold"], worst["hold"]))
        drivers_all = {}
        for report in args.reports:
            drivers_all.update(read_drivers(report))
        glitch = read_glitch(args.glitch)
        # The timer names nets without the SPEF's escapes
        spef_name = {name.replace("\\", ""): name for name in nominal.nets}
        data_nets = {}
        for net, (slack, pin, cell) in data_slack.items():
            if slack >= args.guard:
                continue
            if net not in spef_name:
                raise ReportError(f"net {net} of the driver tables is not in {args.spef}")
            if spef_name[net] not in clock_nets:
                data_nets[spef_name[net]] = (slack, pin, cell, drive_of(cell))
    except (ReportError, spef_reader.SpefError) as error:
        print(f"tile_nets: {error}", file=sys.stderr)
        return 1

    coupling = {name: nominal.nets[name].coupling_cap() for name in set(clock_nets) | set(data_nets)}
    weight = {net: coupling[net] / data_nets[net][3] for net in data_nets}
    chosen_data = []
    if args.space is not None:
        chosen_data = sorted((net for net in data_nets if weight[net] >= args.space),
                             key=lambda net: (-weight[net], net))
    # Registers keep their cells: those of the bit-slice columns are fixed
    # on their sites, and a wider cell there would overlap its neighbour.
    resized = [net for net in sorted(data_nets, key=lambda net: (-weight[net], net))
               if weight[net] >= args.resize and data_nets[net][2] != "port"
               and not SEQUENTIAL.match(data_nets[net][2])]
    swapped = []
    if args.vt is not None:
        if args.vt > args.guard:
            print("tile_nets: --vt must not exceed --guard", file=sys.stderr)
            return 1
        swapped = [net for net in sorted(data_nets, key=lambda net: (data_nets[net][0], net))
                   if data_nets[net][0] < args.vt and data_nets[net][2].endswith("_ASAP7_75t_L")
                   and not SEQUENTIAL.match(data_nets[net][2])]
    chosen_clock = sorted(clock_nets, key=lambda net: (-clock_nets[net], net))
    glitch_drivers = []
    for net in sorted(glitch, key=lambda net: (-glitch[net], net)):
        if glitch[net] < args.glitch_ratio:
            continue
        if net not in drivers_all:
            print(f"tile_nets: glitch net {net} has no driver in the tables", file=sys.stderr)
            return 1
        slack, pin, cell = drivers_all[net]
        if cell == "port":
            continue
        glitch_drivers.append((pin.rpartition("/")[0], cell, net, glitch[net] * GLITCH_FACTOR))
    hold_pins = []
    hold_left = []
    if args.hold is not None:
        for pin in sorted(hold_ends, key=lambda pin: (hold_ends[pin], pin)):
            if hold_ends[pin] >= args.hold:
                continue
            (hold_left if pin in setup_ends else hold_pins).append(pin)

    with open(args.out, "w") as out:
        out.write("# " + "-" * 77 + "\n")
        out.write(f"# {os.path.basename(args.out)} : crosstalk net edits, generated\n")
        out.write("# " + "-" * 77 + "\n")
        out.write("# Written by scripts/xtalk/tile_nets.py; do not edit. Inputs:\n")
        out.write(f"#   {args.spef}\n")
        for report in args.reports:
            out.write(f"#   {report}\n")
        out.write("# Failing endpoints under the bound, released tile:\n")
        for name, setup, setup_worst, hold, hold_worst in summary:
            out.write(f"#   {name:16s} setup {setup:4d} worst {fmt(setup_worst):>8s} ps"
                      f"   hold {hold:4d} worst {fmt(hold_worst):>8s} ps\n")
        out.write(f"# Clock nets on the unshared part of a path's clock with slack under {args.guard:g} ps:"
                  f" {len(chosen_clock)}, {sum(coupling[n] for n in chosen_clock):.1f} fF of coupling.\n")
        spacing = ("none spaced" if args.space is None else
                   f"spaced at {args.space:g} fF per unit of drive or more: {len(chosen_data)},"
                   f" {sum(coupling[n] for n in chosen_data):.1f} fF")
        out.write(f"# Data nets with setup slack under {args.guard:g} ps: {len(data_nets)}; {spacing};"
                  f" driver sized up at {args.resize:g}"
                  f" fF per unit or more (registers kept): {len(resized)}; LVT logic drivers to SLVT"
                  f" under {fmt(args.vt)} ps: {len(swapped)}.\n")
        out.write(f"# Nets whose glitch reaches {args.glitch_ratio:g} of the margin: {len(glitch_drivers)} drivers"
                  f" sized for {GLITCH_FACTOR:g} times the ratio.\n")
        out.write(f"# Endpoints with hold slack under {fmt(args.hold)} ps: {len(hold_pins)} get a repeater,"
                  f" {len(hold_left)} end setup paths under the guard and are left out:"
                  f" {' '.join(hold_left) or 'none'}.\n")
        out.write("# Clock entries: net, reported paths through it, coupling in fF.\n")
        out.write("# Data entries: net, worst setup slack under the bound in ps, coupling in fF.\n")
        out.write("# Resize and threshold entries: driver instance, its cell in the released tile, net.\n")
        out.write("# Glitch entries: driver instance, its cell in the released tile, net, drive factor.\n")
        out.write("# Hold entries: endpoint pin, worst hold slack under the bound in ps.\n\n")
        write_list(out, "xtalk_clock_nets", chosen_clock, {n: (clock_nets[n],) for n in chosen_clock},
                   coupling, "{:d}")
        out.write("\n")
        write_list(out, "xtalk_data_nets", chosen_data, data_nets, coupling, "{:.2f}")
        out.write("\nset xtalk_resize_drivers {\n")
        for net in resized:
            slack, pin, cell, drive = data_nets[net]
            instance = pin.rpartition("/")[0]
            out.write(f"  {{{instance}}} {{{cell} {net.replace(chr(92), '')}}}\n")
        out.write("}\n")
        out.write("\nset xtalk_vt_drivers {\n")
        for net in swapped:
            slack, pin, cell, drive = data_nets[net]
            instance = pin.rpartition("/")[0]
            out.write(f"  {{{instance}}} {{{cell} {net.replace(chr(92), '')}}}\n")
        out.write("}\n")
        out.write("\nset xtalk_glitch_drivers {\n")
        for instance, cell, net, factor in glitch_drivers:
            out.write(f"  {{{instance}}} {{{cell} {net} {factor:.2f}}}\n")
        out.write("}\n")
        out.write("\nset xtalk_hold_pins {\n")
        for pin in hold_pins:
            out.write(f"  {{{pin}}} {{{hold_ends[pin]:.2f}}}\n")
        out.write("}\n")
    print(f"tile_nets: {len(chosen_clock)} clock nets, {len(chosen_data)} data nets,"
          f" {len(resized)} drivers sized up, {len(swapped)} to SLVT, {len(glitch_drivers)} glitch drivers,"
          f" {len(hold_pins)} hold repeaters"
          f" -> {args.out}")
    return 0


def fmt(value):
    return "-" if value is None else f"{value:.2f}"


def write_list(out, name, nets, figures, coupling, form):
    out.write(f"set {name} {{\n")
    for net in nets:
        # Names without the SPEF's escapes; the stage finds either form
        plain = net.replace("\\", "")
        out.write(f"  {{{plain}}} {{{form.format(figures[net][0])} {coupling[net]:.3f}}}\n")
    out.write("}\n")


if __name__ == "__main__":
    sys.exit(main())
