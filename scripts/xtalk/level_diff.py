#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# level_diff.py : merged extraction against the per-level extractions
# -----------------------------------------------------------------------------
# Usage: level_diff.py --merged MERGED.spef --top-spef TOP.spef --tile-spef TILE.spef
#          --top-def TOP.def --tile-def TILE.def --out PREFIX
#
# Compares, net by net, the extraction of the merged layout with the
# top's extraction over the tile abstracts and the tile's own extraction,
# for the top nets that cross or border a tile and the tile nets beneath
# them. Writes PREFIX.txt (tables by group and net class) and PREFIX.tsv
# (one row a net).
#
# Exits 1 when the top has no tile instance, when the merged SPEF holds no
# net of some tile instance (the tiles were not merged), when a merged
# net's resistors leave a pin apart, when a compared net is missing from
# any SPEF, or when a file cannot be read whole.
import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import merge_def  # noqa: E402
import spef  # noqa: E402

# A top net borders a tile when a wire, via or rectangle of it lies over
# the tile's outline or within this distance of it (wire widths aside).
# The report counts the top nets outside this band that still couple to a
# tile net, so that a band too narrow shows.
BORDER_UM = 2.0

# Nets listed by name in the text report
SHOWN = 15


class DiffError(Exception):
    """Inputs that cannot be compared."""


# -----------------------------------------------------------------------------
# Net classes (Rigaudon-SDM specification, sections 3.1, 4.1, 4.3 and 4.4)
# -----------------------------------------------------------------------------
# A top net's class comes from the first rule that its pins or ports meet:
# clock nets as the layout marks them, then scan and reset by pin, then the
# tile pin, port or register unit that it reaches. A buffer or inverter
# passes its class from one side to the other. First match wins.

TILE_PIN_RULES = [
    ("clk_core", "clock"),
    ("rst_n", "reset"),
    ("scan_*", "scan"),
    ("sym_*", "feeders"),
    ("cfg_*", "format"),
    ("dec_*", "returns"),
    ("llr_*", "LLR write"),
]
PORT_RULES = [
    ("clk_*", "clock"),
    ("scan_*", "scan"),
    ("test_mode", "scan"),
    ("rst_n", "reset"),
    ("sym_*", "feeders"),
    ("dec_*", "returns"),
    ("llr_*", "LLR read"),
    ("tx_*", "pass-through"),
    ("h*", "format"),
]
REGISTER_RULES = [
    ("spare_*", "other"),
    ("u_tx_stage_*", "pass-through"),
    ("u_west.g_lane*.r1_*", "feeders"),
    ("u_west.g_lane*.u_r1_gate.*", "feeders"),
    ("u_west.r1_*", "feeders"),
    ("u_west.g_lane*.r12_*", "returns"),
    ("u_west.g_lane*.u_r12_gate.*", "returns"),
    ("u_west.dec_vld*", "returns"),
    ("u_lane*.u_feed.r2_*", "feeders"),
    ("u_lane*.u_feed.u_r2_gate.*", "feeders"),
    ("u_lane*.u_feed.cfg_*", "format"),
    ("u_lane*.u_feed.u_cfg_gate.*", "format"),
    ("u_lane*.u_return.r11_*", "returns"),
    ("u_lane*.u_return.u_r11_gate.*", "returns"),
    ("u_lane*.u_return.l1_*", "LLR write"),
    ("u_lane*.u_return.u_l1_gate.*", "LLR write"),
    ("u_llr_buffer.g_l2*", "LLR write"),
    ("u_llr_buffer.u_llr_ram*.u_write_gate.*", "LLR write"),
    ("u_llr_buffer.u_frame.write_*", "LLR write"),
    ("u_llr_buffer.u_frame.frame_*", "LLR write"),
    ("u_llr_buffer.u_frame.fill_half*", "LLR write"),
    ("u_llr_buffer.u_frame.side_*", "LLR write"),
    ("u_llr_buffer.*", "LLR read"),
    ("u_llr_out.*", "LLR read"),
    ("u_format.*", "format"),
    ("u_broadcast.*", "format"),
    ("u_reset.*", "reset"),
]
SRAM_PIN_RULES = [("wclk", "clock"), ("rclk", "clock"), ("w*", "LLR write"), ("r*", "LLR read")]
SCAN_PINS = {"SI", "SE"}
RESET_PINS = {"RESETN", "SETN", "RN", "SN"}
PASSING_CELLS = re.compile(r"^(BUF|INV|HB\d|CKINV)")
CLASSES = ["clock", "feeders", "returns", "LLR write", "LLR read", "pass-through", "format", "scan", "reset",
           "tile logic", "other"]


def plain(name):
    return name.replace("\\", "")


def glob_class(rules, name):
    for pattern, label in rules:
        if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name):
            return label
    return None


def pin_class(instance, pin, cell, tiles):
    """Class of one instance pin, or None where the pin tells nothing."""
    if instance in tiles:
        return glob_class(TILE_PIN_RULES, pin)
    if cell.startswith("fakeregfile"):
        return glob_class(SRAM_PIN_RULES, pin)
    if pin in SCAN_PINS:
        return "scan"
    if pin in RESET_PINS:
        return "reset"
    return glob_class(REGISTER_RULES, plain(instance))


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def route_boxes(line):
    """Boxes (x1, y1, x2, y2) of the segments, vias and rectangles of one routing line."""
    boxes = []
    x = y = None
    previous = None
    for group in re.finditer(r"(RECT )?\( ([^)]*) \)", line):
        values = group.group(2).split()
        if group.group(1):
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            boxes.append((x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        x = x if values[0] == "*" else int(values[0])
        y = y if values[1] == "*" else int(values[1])
        if previous is not None:
            boxes.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
        previous = (x, y)
    if x is not None and not boxes:
        boxes.append((x, y, x, y))
    return boxes


def overlaps(box, area):
    return box[0] <= area[2] and box[2] >= area[0] and box[1] <= area[3] and box[3] >= area[1]


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_spef(path, label):
    if not os.path.isfile(path):
        raise DiffError(f"no {label} SPEF {path}")
    try:
        spef.check_sections(path)
        return spef.parse(path)
    except (spef.SpefError, ValueError) as error:
        raise DiffError(f"{label} SPEF not read: {error}")


def read_def(path):
    try:
        return merge_def.read_layout(path)
    except merge_def.MergeError as error:
        raise DiffError(f"DEF not read: {error}")


def top_geometry(top, tile_design, tile_die, units):
    """Tile instances with outlines, and for each top net its clock flag, tile pins and border flag."""
    instances = merge_def.tile_instances(top, tile_design)
    margin = int(round(BORDER_UM * units))
    width, height = tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]
    outlines = {name: (x, y, x + width, y + height) for name, x, y in instances}
    grown = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for x1, y1, x2, y2 in outlines.values()]
    nets = {}
    for statement in top.sections.get("NETS", []):
        net = merge_def.parse_net(statement, False, top.path)
        tile_pins = [(component, pin) for component, pin in net.connections if component in outlines]
        border = any(overlaps(box, area) for line in net.routes for box in route_boxes(line) for area in grown)
        clock = ("USE", "CLOCK") in net.properties
        nets[net.name] = (clock, tile_pins, border)
    return outlines, nets


def tile_clock_nets(tile):
    clocks = set()
    for statement in tile.sections.get("NETS", []):
        net = merge_def.parse_net(statement, False, tile.path)
        if ("USE", "CLOCK") in net.properties:
            clocks.add(net.name)
    return clocks


# -----------------------------------------------------------------------------
# Classes of the merged nets
# -----------------------------------------------------------------------------

def top_classes(merged, names, top_nets, tiles):
    """Class of each top net in names, with buffers passing classes along."""
    classes = {}
    instance_nets = collections.defaultdict(list)     # passing instance -> nets on its pins
    for name, net in merged.nets.items():
        if name.split("/")[0] in tiles:
            continue
        clock, tile_pins, _ = top_nets.get(name, (False, [], False))
        label = "clock" if clock else None
        for instance, pin in tile_pins:
            label = label or glob_class(TILE_PIN_RULES, pin)
        for kind, node, direction, cell in net.pins:
            if kind == "P":
                label = label or glob_class(PORT_RULES, node)
                continue
            instance, _, pin = node.rpartition(":")
            if instance.split("/")[0] in tiles:
                continue
            if PASSING_CELLS.match(cell):
                instance_nets[instance].append(name)
            label = label or pin_class(instance, pin, cell, tiles)
        if label:
            classes[name] = label

    # Buffers and inverters pass a class on, until nothing changes
    changed = True
    while changed:
        changed = False
        for instance, nets in instance_nets.items():
            known = [classes[name] for name in nets if name in classes]
            if not known:
                continue
            for name in nets:
                if name not in classes:
                    classes[name] = known[0]
                    changed = True
    return {name: classes.get(name, "other") for name in names}


def tile_class(net, tile_name, clocks, pin_net_class):
    """Class of a tile net: clock, its pin's class, scan or reset by pin, else tile logic."""
    if tile_name in clocks:
        return "clock"
    if tile_name in pin_net_class:
        return pin_net_class[tile_name]
    for kind, node, direction, cell in net.pins:
        pin = node.rpartition(":")[2]
        if pin in SCAN_PINS:
            return "scan"
        if pin in RESET_PINS:
            return "reset"
    return "tile logic"


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def cross_coupling(merged, tiles, tile_spef, tile_parts):
    """Coupling between top wiring and tile wiring, by top net and tile net pair (fF).

    A crossing net carries its tile part (the tile's net on the pin) in the
    merged SPEF, and that part couples to its tile neighbours at the tile
    level already. Those per-level couplings are taken off, so that a pair
    holds what the top's wiring and the merge add. Each coupling is listed
    under both nets; the top net's listing is used."""
    tile_pairs = collections.defaultdict(float)
    for victim, aggressor, value in spef.coupling_table(tile_spef):
        tile_pairs[(victim, aggressor)] += value
    pairs = collections.defaultdict(float)
    for victim, aggressor, value in spef.coupling_table(merged):
        if victim.split("/")[0] in tiles or aggressor.split("/")[0] not in tiles:
            continue
        pairs[(victim, aggressor)] += value
    for (victim, aggressor) in list(pairs):
        instance, _, name = aggressor.partition("/")
        for part in tile_parts.get((victim, instance), ()):
            pairs[(victim, aggressor)] -= tile_pairs.get((part, name), 0.0)
    per_net = collections.defaultdict(float)
    for (victim, aggressor), value in pairs.items():
        per_net[victim] += value
        per_net[aggressor] += value
    return per_net, pairs


def main():
    parser = argparse.ArgumentParser(description="Merged extraction against the per-level extractions")
    for option in ("--merged", "--top-spef", "--tile-spef", "--top-def", "--tile-def", "--out"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()
    started = time.time()
    try:
        rows, summary = compare(args)
    except (DiffError, merge_def.MergeError) as error:
        print(f"LEVEL DIFF FAIL: {error}")
        return 1
    write_outputs(args, rows, summary, time.time() - started)
    return 0


def compare(args):
    for path in (args.top_def, args.tile_def):
        if not os.path.isfile(path):
            raise DiffError(f"no DEF {path}")
    top = read_def(args.top_def)
    tile = read_def(args.tile_def)
    units = int(top.units.split()[3])
    outlines, top_nets = top_geometry(top, tile.design, tile.die, units)
    tiles = set(outlines)
    clocks = tile_clock_nets(tile)

    merged = read_spef(args.merged, "merged")
    top_spef = read_spef(args.top_spef, "top")
    tile_spef = read_spef(args.tile_spef, "tile")

    # The merged SPEF must hold every tile instance's own nets
    present = collections.Counter(name.split("/")[0] for name in merged.nets if "/" in name)
    unmerged = sorted(name for name in tiles if present[name] == 0)
    if unmerged:
        raise DiffError(f"{args.merged} holds no net of {' '.join(unmerged)}: its layout was not merged")

    # A merged net left in pieces was not joined across the tile pin
    split = spef.split_nets(merged)
    if split:
        raise DiffError(f"{len(split)} merged nets in pieces, first {split[0][0]} apart at {split[0][1][:3]}")

    # Top nets that cross a tile (on a tile pin) or border one
    crossing = sorted(name for name, (_, pins, _) in top_nets.items() if pins)
    border = sorted(name for name, (_, pins, near) in top_nets.items() if near and not pins)
    classes = top_classes(merged, crossing + border, top_nets, tiles)
    tile_parts = collections.defaultdict(list)      # (top net, instance) -> tile nets on its pins
    for name in crossing:
        for instance, pin in top_nets[name][1]:
            if pin in tile_spef.pin_net:
                tile_parts[(name, instance)].append(tile_spef.pin_net[pin])
    per_net, pairs = cross_coupling(merged, tiles, tile_spef, tile_parts)

    # Tile pin classes, for the tile nets that carry a pin
    tile_layout_nets = {}
    for statement in tile.sections.get("NETS", []):
        net = merge_def.parse_net(statement, False, tile.path)
        for component, pin in net.connections:
            if component == "PIN":
                tile_layout_nets[net.name] = glob_class(TILE_PIN_RULES, pin) or "other"

    rows = []
    missing = []
    for group, names in (("crossing", crossing), ("border", border)):
        for name in names:
            if name not in merged.nets or name not in top_spef.nets:
                # A net without wiring is in no SPEF; one in a single SPEF is an error
                if (name in merged.nets) != (name in top_spef.nets):
                    missing.append(name)
                continue
            per_level = top_spef.nets[name].total
            # A crossing net's per-level figure adds the tile's net on each pin
            for instance, pin in top_nets[name][1]:
                tile_net = tile_spef.pin_net.get(pin)
                if tile_net is None:
                    missing.append(f"{instance}/{pin}")
                    continue
                per_level += tile_spef.nets[tile_net].total
            rows.append((group, classes[name], name, per_level, merged.nets[name].total, per_net.get(name, 0.0)))

    # Tile nets beneath: every tile net that couples to a crossing or border top net
    compared = {row[2] for row in rows}
    beneath = sorted({aggressor for (victim, aggressor) in pairs if victim in compared})
    for name in beneath:
        instance, _, tile_name = name.partition("/")
        if tile_name not in tile_spef.nets:
            missing.append(name)
            continue
        net = merged.nets[name]
        label = tile_class(net, tile_name, clocks, tile_layout_nets)
        rows.append(("beneath", label, name, tile_spef.nets[tile_name].total, net.total, per_net.get(name, 0.0)))
    if missing:
        raise DiffError(f"{len(missing)} compared nets missing from a SPEF, first {missing[:5]}")
    if not rows:
        raise DiffError("no net crosses or borders a tile")

    # Top nets outside the band that still couple to a tile net
    outside = [name for name in per_net
               if name.split("/")[0] not in tiles and name not in compared and per_net[name] != 0]

    summary = {
        "outside nets": len(outside),
        "outside pF": sum(per_net[name] for name in outside) / 1000,
        "tiles": sorted(tiles),
        "merged ground pF": sum(net.ground_cap() for net in merged.nets.values()) / 1000,
        "merged coupling pF": sum(net.coupling_cap() for net in merged.nets.values()) / 1000,
        "merged nets": len(merged.nets),
        "cross-level coupling pF": sum(pairs.values()) / 1000,
        "pairs": pairs,
    }
    return rows, summary


# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

def write_outputs(args, rows, summary, seconds):
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".tsv", "w") as handle:
        handle.write("group\tclass\tnet\tper_level_fF\tmerged_fF\tchange_fF\tcross_level_coupling_fF\n")
        for group, label, name, per_level, merged, cross in rows:
            handle.write(f"{group}\t{label}\t{plain(name)}\t{per_level:.4f}\t{merged:.4f}\t"
                         f"{merged - per_level:.4f}\t{cross:.4f}\n")

    lines = [f"merged SPEF    {args.merged}", f"top SPEF       {args.top_spef}", f"tile SPEF      {args.tile_spef}",
             f"tiles          {' '.join(summary['tiles'])}",
             f"border         wiring over a tile or within {BORDER_UM:g} um of its outline",
             f"merged         {summary['merged nets']} nets, {summary['merged ground pF']:.3f} pF ground, "
             f"{summary['merged coupling pF']:.3f} pF coupling (listed under both nets)",
             f"cross-level    {summary['cross-level coupling pF']:.3f} pF of top-net to tile-net coupling, "
             "less the tile parts' own coupling at the tile level",
             f"outside band   {summary['outside nets']} top nets neither crossing nor bordering a tile couple "
             f"to tile nets, {summary['outside pF'] * 1000:.3f} fF in all", ""]
    header = f"{'group':9} {'class':13} {'nets':>6} {'per-level pF':>13} {'merged pF':>10} {'change fF':>10} " \
             f"{'change':>7} {'cross fF':>9} {'largest change':>15}"
    lines.append("Change of total capacitance and cross-level coupling, by group and net class:")
    lines.append(header)
    for group in ("crossing", "border", "beneath"):
        members = [row for row in rows if row[0] == group]
        for label in CLASSES + ["all"]:
            chosen = members if label == "all" else [row for row in members if row[1] == label]
            if not chosen:
                continue
            before = sum(row[3] for row in chosen)
            after = sum(row[4] for row in chosen)
            cross = sum(row[5] for row in chosen)
            largest = max(chosen, key=lambda row: abs(row[4] - row[3]))
            lines.append(f"{group:9} {label:13} {len(chosen):6d} {before / 1000:13.4f} {after / 1000:10.4f} "
                         f"{after - before:10.2f} {(after - before) / max(before, 1e-12) * 100:6.2f}% "
                         f"{cross:9.2f} {largest[4] - largest[3]:+15.3f}")
    lines.append("")
    lines.append(f"Largest changes of a net's total capacitance:")
    for group, label, name, before, after, cross in sorted(rows, key=lambda row: -abs(row[4] - row[3]))[:SHOWN]:
        lines.append(f"  {group:9} {label:13} {plain(name):50} {before:9.3f} -> {after:9.3f} fF "
                     f"({after - before:+8.3f} fF, cross-level {cross:.3f} fF)")
    lines.append("")
    lines.append("Largest single couplings between a top net and a tile net:")
    for (victim, aggressor), value in sorted(summary["pairs"].items(), key=lambda item: -item[1])[:SHOWN]:
        lines.append(f"  {plain(victim):40} {plain(aggressor):50} {value:8.3f} fF")
    lines.append("")
    lines.append(f"time           {seconds:.1f} s")
    text = "\n".join(lines) + "\n"
    with open(args.out + ".txt", "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    sys.exit(main())
