#!/usr/bin/env python3
"""classes.py : net classes of a layout, and the glitch check's net table

Usage:
  classes.py --spef S.spef --drivers drivers.tsv --scope tile|flat --out nets.tsv

Every net of the SPEF gets one class, for the reports by net class that the
architecture asks for (section 12, item 6): clock, feeders, returns,
llr_write, llr_read, pass_through, format, scan, reset, tile (a tile's own
logic, in flat scope and in tile scope) and other. Class names are single
words, since the glitch check reads them as such. The rules follow the
classification of release 1.3's cells (run record 029): first the clock
network (from the timer), then ports, tile pins and SRAM pins that the net
touches, then the registers that drive or receive it, by unit and register
name (Rigaudon-SDM specification, sections 4.1, 4.3 and 4.4).

The table written (nets.tsv) has one line for each SPEF net with a driver:
  net driver driver_cell clocks early_ps late_ps slew_min_ps slew_max_ps state class
where early_ps and late_ps span every window of the driver (ps, '-' for
none). The script fails on a SPEF or table line that it cannot read, and
when a net with loads has no driver row.
"""

import argparse
import collections
import fnmatch
import os
import re
import sys

import spef as spef_module
from refine import plain, timer_pin

# First match wins (run record 029, register rules)
REGISTER_RULES = [
    ("spare_*", "other"),
    ("u_tx_stage_a.*", "pass_through"), ("u_tx_stage_b.*", "pass_through"),
    ("u_west.g_lane*.r1_*", "feeders"), ("u_west.g_lane*.u_r1_gate.*", "feeders"), ("u_west.r1_*", "feeders"),
    ("u_west.g_lane*.r12_*", "returns"), ("u_west.g_lane*.u_r12_gate.*", "returns"), ("u_west.dec_vld*", "returns"),
    ("u_lane*.u_feed.r2_*", "feeders"), ("u_lane*.u_feed.u_r2_gate.*", "feeders"),
    ("u_lane*.u_feed.cfg_*", "format"), ("u_lane*.u_feed.u_cfg_gate.*", "format"),
    ("u_lane*.u_return.r11_*", "returns"), ("u_lane*.u_return.u_r11_gate.*", "returns"),
    ("u_lane*.u_return.l1_*", "llr_write"), ("u_lane*.u_return.u_l1_gate.*", "llr_write"),
    ("u_llr_buffer.g_l2*", "llr_write"), ("u_llr_buffer.u_llr_ram*.u_write_gate.*", "llr_write"),
    ("u_llr_buffer.u_frame.write_*", "llr_write"), ("u_llr_buffer.u_frame.frame_*", "llr_write"),
    ("u_llr_buffer.u_frame.fill_half*", "llr_write"), ("u_llr_buffer.u_frame.side_*", "llr_write"),
    ("u_llr_buffer.u_llr_ram*.u_read_gate.*", "llr_read"), ("u_llr_buffer.u_frame.read_*", "llr_read"),
    ("u_llr_buffer.u_frame.launch_*", "llr_read"), ("u_llr_buffer.u_frame.u_read_gate.*", "llr_read"),
    ("u_llr_buffer.g_read_register*", "llr_read"), ("u_llr_buffer.read_*", "llr_read"),
    ("u_llr_out.*", "llr_read"),
    ("u_format.*", "format"), ("u_broadcast.*", "format"),
    ("u_reset.*", "reset"),
]
PORT_RULES = [
    ("clk_*", "clock"), ("sym_*", "feeders"), ("dec_*", "returns"), ("llr_*", "llr_read"),
    ("tx_in*", "pass_through"), ("tx_out*", "pass_through"), ("scan_*", "scan"), ("test_mode", "scan"),
    ("rst_n", "reset"), ("h*", "format"),
]
TILE_PIN_RULES = [
    ("clk_core", "clock"), ("rst_n", "reset"), ("scan_*", "scan"), ("sym_*", "feeders"),
    ("cfg_*", "format"), ("dec_*", "returns"), ("llr_*", "llr_write"),
]
SRAM_PIN_RULES = [("wclk", "clock"), ("rclk", "clock"), ("w*", "llr_write"), ("r*", "llr_read")]
SCAN_PINS = {"SI", "SE"}
TILE = re.compile(r"^u_tile\d+$")
SRAM = re.compile(r"fakeregfile")


def first_match(rules, name):
    for pattern, value in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


def split_pin(pin):
    """'inst:PIN' -> (inst, PIN) without escapes; a port -> (None, name)."""
    head, sep, tail = pin.rpartition(":")
    return (plain(head), tail) if sep else (None, plain(pin))


def read_drivers(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:8] != ["driver", "net", "cell", "clock_network", "state", "windows", "slew_min_ps", "slew_max_ps"]:
            raise SystemExit(f"classes: {path}: header not understood")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise SystemExit(f"classes: {path}:{number}: {len(fields)} fields")
            rows[plain(fields[0])] = fields
    return rows


def window_span(windows):
    if windows == "-":
        return "-", "-", "-"
    clocks, lows, highs = set(), [], []
    for item in windows.split(","):
        clock_edge, low, high = item.rsplit(":", 2)
        clocks.add(clock_edge[:-2])
        lows.append(float(low))
        highs.append(float(high))
    return ",".join(sorted(clocks)), f"{min(lows):.2f}", f"{max(highs):.2f}"


def net_class(net, scope, clock_network):
    if clock_network:
        return "clock"
    in_tile = scope == "tile" or net.name.startswith("u_tile")
    loads = net.loads()
    if loads and all(split_pin(pin[1])[1] in SCAN_PINS for pin in loads if pin[0] == "I"):
        if all(pin[0] == "I" for pin in loads):
            return "scan"
    for kind, pin, _, cell in net.pins:
        inst, name = split_pin(pin)
        if kind == "P":
            found = first_match(PORT_RULES, name)
            if found and not (in_tile and found not in ("clock", "scan", "reset")):
                return found
        elif inst and TILE.match(inst):
            found = first_match(TILE_PIN_RULES, name)
            if found:
                return found
        elif SRAM.search(cell or ""):
            found = first_match(SRAM_PIN_RULES, name)
            if found:
                return found
    if in_tile:
        return "tile"
    for kind, pin, _, _ in net.drivers() + net.loads():
        inst, _ = split_pin(pin)
        if kind == "I" and inst:
            found = first_match(REGISTER_RULES, inst)
            if found:
                return found
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drivers", required=True)
    parser.add_argument("--scope", required=True, choices=["tile", "flat"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        spef = spef_module.parse(args.spef)
    except spef_module.SpefError as error:
        raise SystemExit(f"classes: {error}")
    drivers = read_drivers(args.drivers)

    counts = collections.Counter()
    ground = collections.Counter()
    coupling = collections.Counter()
    missing = []
    with open(args.out + ".part", "w") as out:
        out.write("net\tdriver\tdriver_cell\tclocks\tearly_ps\tlate_ps\tslew_min_ps\tslew_max_ps\tstate\tclass\n")
        for net in spef.nets.values():
            pins = net.drivers()
            rows = [drivers.get(timer_pin(pin[1])) for pin in pins]
            rows = [row for row in rows if row]
            if not rows:
                if net.loads():
                    missing.append(net.name)
                continue
            row = rows[0]
            driver, _, cell, network, state, windows, fast, slow = row
            clocks, early, late = window_span(windows)
            klass = net_class(net, args.scope, network == "1")
            counts[klass] += 1
            ground[klass] += net.ground_cap()
            coupling[klass] += net.coupling_cap()
            out.write("\t".join([plain(net.name), driver, cell, clocks, early, late, fast, slow, state, klass]) + "\n")
    if missing:
        raise SystemExit(f"classes: {len(missing)} nets with loads have no driver row, first {missing[:3]}")
    os.replace(args.out + ".part", args.out)
    print(f"{'class':14s} {'nets':>8s} {'ground fF':>12s} {'coupling fF':>12s}")
    for klass, count in sorted(counts.items()):
        print(f"{klass:14s} {count:8d} {ground[klass]:12.1f} {coupling[klass]:12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
