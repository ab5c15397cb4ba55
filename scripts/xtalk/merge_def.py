#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# merge_def.py : flat DEF of a top with its tiles' routed layouts
# -----------------------------------------------------------------------------
# Usage: merge_def.py --top TOP.def --tile TILE.def --out MERGED.def [--report FILE]
#
# Every instance of the tile's design in the top is replaced by the tile's
# own components and nets, renamed INSTANCE/NAME and moved by the
# instance's origin. A top net on a tile pin and the tile's net on that
# pin become one net under the top net's name, with both wirings and the
# tile pin's shape. The tile's supply wiring joins the top's supply nets.
#
# Exits 1 on a top without tile instances, a tile orientation other than
# N, a tile pin with no net inside the tile, and any DEF line that the
# script does not understand.
import argparse
import collections
import os
import re
import sys
import time


class MergeError(Exception):
    """A layout that cannot be merged."""


# -----------------------------------------------------------------------------
# DEF grammar used by these layouts
# -----------------------------------------------------------------------------

POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
RELATIVE_RECT = r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
VIA_NAME = r"(?!RECT\b|NEW\b|VIRTUAL\b|MASK\b)[A-Za-z_][^\s()]*"

# One routed segment of a regular net: layer, width rule, points, a via or
# a rectangle relative to the point before it.
ROUTE_LINE = re.compile(
    r"(?:\+ ROUTED|NEW) [A-Za-z]\w*(?: TAPER| TAPERRULE \S+)?(?: STYLE \d+)?"
    rf" {POINT}(?: {POINT}| {RELATIVE_RECT}| {VIA_NAME})*(?: ;)?")

# One shape of a special net: layer, width, shape class, points or a via
SPECIAL_LINE = re.compile(
    r"(?:\+ ROUTED|NEW) [A-Za-z]\w* \d+(?: \+ SHAPE [A-Z]+)?"
    rf" {POINT}(?: {POINT}| {VIA_NAME})*(?: ;)?")

COMPONENT_LINE = re.compile(
    r"- (\S+) (\S+)((?: \+ SOURCE [A-Z]+)?) \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) ([A-Z]+) ;")

PIN_HEAD = re.compile(r"- (\S+) \+ NET (\S+)((?: \+ SPECIAL)?) \+ DIRECTION [A-Z]+ \+ USE [A-Z]+")
PIN_LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) ([A-Z]+) ;")

POINT_GROUP = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)((?: -?\d+)?) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
NET_PROPERTY = re.compile(r"\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) (\S+)")

# Sections that the merge reads; any other stops it
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
HEADER_KEYS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}


def normal(line):
    return " ".join(line.split())


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

class Net:
    """A regular or special net: connections, properties and routing lines."""

    def __init__(self, name):
        self.name = name
        self.connections = []       # (component, pin); component PIN or * as DEF writes them
        self.properties = []        # (key, value) in DEF order
        self.routes = []            # normalised routing lines, without ';'
        self.lines = []             # the statement as read

    def rule(self):
        for key, value in self.properties:
            if key == "NONDEFAULTRULE":
                return value
        return None


class Layout:
    """The parts of one DEF that the merge uses, with the text of the rest."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.header = []                            # lines before the first section
        self.sections = collections.OrderedDict()  # name -> list of statements (lists of raw lines)
        self.counts = {}
        self.trailer = []


def read_layout(path):
    """Splits a DEF into its header and statements; nothing is skipped."""
    if not os.path.isfile(path):
        raise MergeError(f"no file {path}")
    layout = Layout(path)
    section = None
    statement = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = normal(raw)
            if not line:
                continue
            if section is None:
                words = line.split()
                match = re.fullmatch(r"([A-Z]+) (\d+) ;", line)
                if match and match.group(1) in SECTIONS:
                    section = match.group(1)
                    if section in layout.sections:
                        raise MergeError(f"{path}:{number}: section {section} twice")
                    layout.sections[section] = []
                    layout.counts[section] = int(match.group(2))
                    continue
                if line == "END DESIGN":
                    layout.trailer.append(raw)
                    continue
                if layout.trailer:
                    raise MergeError(f"{path}:{number}: text after END DESIGN")
                if words[0] not in HEADER_KEYS or layout.sections:
                    raise MergeError(f"{path}:{number}: line not understood: {line[:70]}")
                if words[0] == "DESIGN":
                    layout.design = words[1]
                elif words[0] == "UNITS":
                    layout.units = line
                elif words[0] == "DIEAREA":
                    layout.die = tuple(int(value) for value in re.findall(r"-?\d+", line))
                layout.header.append(raw)
                continue
            if line == f"END {section}":
                if statement:
                    raise MergeError(f"{path}:{number}: statement not ended before END {section}")
                if len(layout.sections[section]) != layout.counts[section]:
                    raise MergeError(f"{path}:{number}: {section} states {layout.counts[section]} "
                                     f"statements and holds {len(layout.sections[section])}")
                section = None
                continue
            if not statement and not line.startswith("- "):
                raise MergeError(f"{path}:{number}: line not understood in {section}: {line[:70]}")
            statement.append((number, raw))
            if line.endswith(";") and (section != "NONDEFAULTRULES" or line == ";"):
                layout.sections[section].append(statement)
                statement = []
    if section is not None or not layout.trailer:
        raise MergeError(f"{path}: the file ends inside {section or 'the design'}")
    if layout.design is None or layout.units is None or layout.die is None:
        raise MergeError(f"{path}: DESIGN, UNITS or DIEAREA missing")
    return layout


def parse_net(statement, special, path):
    """A NETS or SPECIALNETS statement as a Net; each line is checked."""
    number, first = statement[0]
    head = normal(first)
    name = head.split()[1]
    net = Net(name)
    net.lines = [raw for _, raw in statement]
    pattern = SPECIAL_LINE if special else ROUTE_LINE
    in_header = True
    for number, raw in statement:
        line = normal(raw)
        if line.startswith("+ ROUTED") or line.startswith("NEW "):
            in_header = False
        if in_header:
            text = line[len(f"- {name}"):] if line.startswith("- ") else " " + line
            text = text.strip()
            text = text[:-1].strip() if text.endswith(";") else text
            connections = CONNECTION.findall(text)
            rest = CONNECTION.sub("", text).strip()
            properties = NET_PROPERTY.findall(rest)
            if normal(NET_PROPERTY.sub("", rest)):
                raise MergeError(f"{path}:{number}: net header not understood: {line[:70]}")
            net.connections.extend(connections)
            net.properties.extend(properties)
            continue
        if not pattern.fullmatch(line):
            raise MergeError(f"{path}:{number}: routing line not understood: {line[:70]}")
        net.routes.append(line[:-2] if line.endswith(" ;") else line)
    return net


# -----------------------------------------------------------------------------
# Moving
# -----------------------------------------------------------------------------

def mover(dx, dy):
    """Replaces each absolute point by its moved copy; '*' stays '*'."""
    def move(match):
        x, y, extension = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension} )"
    return lambda line: POINT_GROUP.sub(move, line)


def with_taper(line):
    """A segment at the default width, for a part that had no rule of its own."""
    words = line.split(" ", 2)
    if line.startswith("+ ROUTED"):
        words = line.split(" ", 3)
        if words[3].startswith("TAPER"):
            return line
        return " ".join(words[:3]) + " TAPER " + words[3]
    if words[2].startswith("TAPER"):
        return line
    return " ".join(words[:2]) + " TAPER " + words[2]


def as_new(line):
    return "NEW " + line[len("+ ROUTED "):] if line.startswith("+ ROUTED") else line


def write_routes(out, keyword_lines):
    """Writes routing lines as one ROUTED block ended by ';'."""
    for index, line in enumerate(keyword_lines):
        text = as_new(line)
        if index == 0:
            text = "+ ROUTED " + text[len("NEW "):]
        end = " ;" if index == len(keyword_lines) - 1 else ""
        out.write(f"      {text}{end}\n")


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

class Tile:
    """The tile's layout, read once and placed at every instance."""

    def __init__(self, layout):
        self.layout = layout
        self.components = []        # (name, master, source, status, x, y, orient)
        self.pins = {}              # pin -> (net, special, [(layer, x1, y1, x2, y2)] absolute)
        self.nets = []              # Net, in file order
        self.pin_net = {}           # pin -> Net
        self.special = []           # Net
        path = layout.path
        for statement in layout.sections.get("COMPONENTS", []):
            number, raw = statement[0]
            match = COMPONENT_LINE.fullmatch(normal(raw)) if len(statement) == 1 else None
            if not match:
                raise MergeError(f"{path}:{number}: component not understood: {normal(raw)[:70]}")
            name, master, source, status, x, y, orient = match.groups()
            self.components.append((name, master, source, status, int(x), int(y), orient))
        for statement in layout.sections.get("PINS", []):
            self.read_pin(statement, path)
        for statement in layout.sections.get("NETS", []):
            net = parse_net(statement, False, path)
            self.nets.append(net)
            for component, pin in net.connections:
                if component == "PIN":
                    if pin in self.pin_net:
                        raise MergeError(f"{path}: pin {pin} on two nets")
                    self.pin_net[pin] = net
            if sum(1 for component, _ in net.connections if component == "PIN") > 1:
                raise MergeError(f"{path}: net {net.name} joins two tile pins; the merge would join two top nets")
        for statement in layout.sections.get("SPECIALNETS", []):
            self.special.append(parse_net(statement, True, path))
        if "BLOCKAGES" in layout.sections:
            raise MergeError(f"{path}: the tile holds blockages, which the merge does not carry")

        # A tile signal pin without a net inside the tile has no wiring to join
        for pin, (net_name, special, _) in self.pins.items():
            if not special and pin not in self.pin_net:
                raise MergeError(f"{path}: tile pin {pin} has no net inside the tile")

    def read_pin(self, statement, path):
        number, raw = statement[0]
        match = PIN_HEAD.fullmatch(normal(raw))
        if not match:
            raise MergeError(f"{path}:{number}: pin not understood: {normal(raw)[:70]}")
        pin, net_name, special = match.groups()
        rects = []
        place = None
        for number, raw in statement[1:]:
            line = normal(raw)
            layer = PIN_LAYER.fullmatch(line)
            placed = PIN_PLACE.fullmatch(line)
            if line == "+ PORT":
                if place is not None:
                    raise MergeError(f"{path}:{number}: pin {pin} has more than one port")
            elif layer:
                rects.append((layer.group(1),) + tuple(int(value) for value in layer.groups()[1:]))
            elif placed:
                place = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            else:
                raise MergeError(f"{path}:{number}: pin line not understood: {line[:70]}")
        if place is None:
            raise MergeError(f"{path}: pin {pin} is not placed")
        if place[2] != "N":
            raise MergeError(f"{path}: pin {pin} in orientation {place[2]}; only N is read")
        shapes = [(layer, place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2)
                  for layer, x1, y1, x2, y2 in rects]
        self.pins[pin] = (net_name, bool(special), shapes)

    def pin_routes(self, pin):
        """The tile pin's shapes as wire paths at the layer's default width.

        The extractor joins wire paths that overlap, and it left a top wire
        that met the tile's wiring on a rectangle alone unjoined. A path
        along the shape's long side, ended half a width inside each end,
        covers the shape where its width is the layer's (24 nm on M4 and
        M5 here) and joins both wirings."""
        lines = []
        for layer, x1, y1, x2, y2 in self.pins[pin][2]:
            if y2 - y1 >= x2 - x1:
                x = (x1 + x2) // 2
                half = (x2 - x1) // 2
                lines.append(f"NEW {layer} TAPER ( {x} {y1 + half} ) ( * {y2 - half} )")
            else:
                y = (y1 + y2) // 2
                half = (y2 - y1) // 2
                lines.append(f"NEW {layer} TAPER ( {x1 + half} {y} ) ( {x2 - half} * )")
        return lines


# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

def definitions(layout, section):
    """Named definitions of a VIAS or NONDEFAULTRULES section, as normal text."""
    named = collections.OrderedDict()
    for statement in layout.sections.get(section, []):
        name = normal(statement[0][1]).split()[1]
        named[name] = (" ".join(normal(raw) for _, raw in statement), [raw for _, raw in statement])
    return named


def merge_definitions(top, tile, section):
    """The top's definitions plus the tile's new ones; a clash of names stops the merge."""
    merged = definitions(top, section)
    for name, (text, raw) in definitions(tile, section).items():
        if name in merged and merged[name][0] != text:
            raise MergeError(f"{section[:-1].lower()} {name} is defined differently in the top and the tile")
        merged.setdefault(name, (text, raw))
    return merged


def tile_instances(top, tile_design):
    """The top's instances of the tile, with their origins; N only."""
    instances = []
    for statement in top.sections.get("COMPONENTS", []):
        number, raw = statement[0]
        line = normal(raw)
        match = COMPONENT_LINE.fullmatch(line)
        if not match:
            raise MergeError(f"{top.path}:{number}: component not understood: {line[:70]}")
        name, master, _, _, x, y, orient = match.groups()
        if master != tile_design:
            continue
        if orient != "N":
            raise MergeError(f"{top.path}:{number}: tile {name} in orientation {orient}; only N is merged")
        instances.append((name, int(x), int(y)))
    if not instances:
        raise MergeError(f"{top.path} holds no instance of {tile_design}")
    return instances


def merge(top_path, tile_path, out_path):
    started = time.time()
    top = read_layout(top_path)
    tile_layout = read_layout(tile_path)
    tile = Tile(tile_layout)
    if top.units != tile_layout.units:
        raise MergeError(f"units differ: {top.units} against {tile_layout.units}")
    # The abstract's origin is the tile's lower-left die corner, so an
    # instance origin moves tile coordinates only where that corner is 0 0.
    if tile_layout.die[:2] != (0, 0):
        raise MergeError(f"{tile_path}: die area starts at {tile_layout.die[:2]}, not (0 0)")

    instances = tile_instances(top, tile_layout.design)
    names = {name for name, _, _ in instances}
    vias = merge_definitions(top, tile_layout, "VIAS")
    rules = merge_definitions(top, tile_layout, "NONDEFAULTRULES")

    # Top nets: which tile pins each one reaches
    top_nets = []
    joined = {}                 # (instance, pin) -> top net name
    for statement in top.sections.get("NETS", []):
        net = parse_net(statement, False, top_path)
        for component, pin in net.connections:
            if component not in names:
                continue
            if pin not in tile.pins:
                raise MergeError(f"top net {net.name} reaches {component} {pin}, which the tile lacks")
            if pin not in tile.pin_net:
                raise MergeError(f"top net {net.name} reaches {component} {pin}, "
                                 f"and the tile has no net on that pin")
            joined[(component, pin)] = net.name
        top_nets.append(net)

    top_special = [parse_net(statement, True, top_path) for statement in top.sections.get("SPECIALNETS", [])]

    # Supply: each tile supply net joins the top supply net on its pin
    supply = {}                 # (instance, tile special net) -> top special net
    for name, _, _ in instances:
        for tile_net in tile.special:
            pins = [pin for component, pin in tile_net.connections if component == "PIN"]
            target = None
            for top_net in top_special:
                for component, pin in top_net.connections:
                    if component in (name, "*") and pin in pins:
                        target = top_net
            if target is None:
                raise MergeError(f"tile supply net {tile_net.name} of {name} reaches no top supply net")
            supply[(name, tile_net.name)] = target

    counts = collections.Counter()
    with open(out_path, "w") as out:
        for raw in top.header:
            out.write(raw)

        # The extractor's DEF reader refuses an empty NONDEFAULTRULES
        # section, so a section without definitions is left out.
        for section, named in (("VIAS", vias), ("NONDEFAULTRULES", rules)):
            if not named:
                continue
            out.write(f"{section} {len(named)} ;\n")
            for _, raw in named.values():
                out.writelines(raw)
            out.write(f"END {section}\n")

        # Components: the top's without the tiles, then each tile's, moved
        total = len(top.sections["COMPONENTS"]) - len(instances) + len(instances) * len(tile.components)
        out.write(f"COMPONENTS {total} ;\n")
        for statement in top.sections["COMPONENTS"]:
            raw = statement[0][1]
            if normal(raw).split()[1] not in names:
                out.write(raw)
        for name, dx, dy in instances:
            for component, master, source, status, x, y, orient in tile.components:
                out.write(f"    - {name}/{component} {master}{source} + {status} ( {x + dx} {y + dy} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        counts["components"] = total

        for section in ("PINS", "BLOCKAGES"):
            if section in top.sections:
                out.write(f"{section} {len(top.sections[section])} ;\n")
                for statement in top.sections[section]:
                    out.writelines(raw for _, raw in statement)
                out.write(f"END {section}\n")

        # Supply nets with the tiles' shapes
        out.write(f"SPECIALNETS {len(top_special)} ;\n")
        for top_net in top_special:
            head = [raw for raw, line in ((raw, normal(raw)) for raw in top_net.lines)
                    if not line.startswith(("+ ROUTED", "NEW "))]
            head[-1] = head[-1].rstrip().rstrip(";").rstrip() + "\n"
            out.writelines(head)
            lines = list(top_net.routes)
            for name, dx, dy in instances:
                move = mover(dx, dy)
                for tile_net in tile.special:
                    if supply[(name, tile_net.name)] is top_net:
                        lines.extend(move(line) for line in tile_net.routes)
                        counts["supply shapes"] += len(tile_net.routes)
            if lines:
                write_routes(out, lines)
            else:
                out.write("      ;\n")
        out.write("END SPECIALNETS\n")

        # Signal nets
        tile_joined = {}                            # (instance, tile net name) -> top net name
        for (name, pin), net_name in joined.items():
            tile_joined[(name, tile.pin_net[pin].name)] = net_name
        by_top = collections.defaultdict(list)      # top net -> [(instance, pin)]
        for (name, pin), net_name in joined.items():
            by_top[net_name].append((name, pin))
        unjoined_tile = len(instances) * len(tile.nets) - len(tile_joined)
        out.write(f"NETS {len(top_nets) + unjoined_tile} ;\n")
        for net in top_nets:
            if net.name not in by_top:
                out.writelines(net.lines)
                continue
            write_joined(out, net, by_top[net.name], tile, {name: (dx, dy) for name, dx, dy in instances})
            counts["joined nets"] += 1
        for name, dx, dy in instances:
            move = mover(dx, dy)
            for tile_net in tile.nets:
                if (name, tile_net.name) in tile_joined:
                    continue
                write_tile_net(out, name, tile_net, tile, move)
        out.write("END NETS\n")
        out.writelines(top.trailer)
        counts["nets"] = len(top_nets) + unjoined_tile

    counts["tiles"] = len(instances)
    counts["seconds"] = round(time.time() - started, 1)
    return counts, instances, joined


def tile_lines(tile, tile_net, move, taper):
    """A tile net's routing and its pins' shapes, moved to one instance."""
    lines = [move(line) for line in tile_net.routes]
    for component, pin in tile_net.connections:
        if component == "PIN":
            lines.extend(move(line) for line in tile.pin_routes(pin))
    if taper:
        lines = [with_taper(line) for line in lines]
    return lines


def renamed(instance, connections):
    return [(f"{instance}/{component}", pin) for component, pin in connections if component not in ("PIN", "*")]


def write_header(out, name, connections, properties):
    text = " ".join(f"( {component} {pin} )" for component, pin in connections)
    props = " ".join(f"+ {key} {value}" for key, value in properties)
    out.write(f"    - {name} {text}\n")
    if props:
        out.write(f"      {props}\n")


def write_tile_net(out, instance, tile_net, tile, move):
    """A tile net that no top net reaches, renamed and moved."""
    connections = renamed(instance, tile_net.connections)
    write_header(out, f"{instance}/{tile_net.name}", connections, tile_net.properties)
    lines = tile_lines(tile, tile_net, move, False)
    if lines:
        write_routes(out, lines)
    else:
        out.write("      ;\n")


def write_joined(out, net, reached, tile, origins):
    """A top net with the tile nets on the pins it reaches, under the top net's name."""
    parts = [(net.rule(), list(net.routes))]
    connections = [(component, pin) for component, pin in net.connections if component not in origins]
    for instance, pin in reached:
        tile_net = tile.pin_net[pin]
        connections.extend(renamed(instance, tile_net.connections))
        dx, dy = origins[instance]
        parts.append((tile_net.rule(), tile_lines(tile, tile_net, mover(dx, dy), False)))

    # One net carries one rule: parts without it keep their default width
    rules = {rule for rule, _ in parts if rule is not None}
    if len(rules) > 1:
        raise MergeError(f"net {net.name} joins wiring of the rules {sorted(rules)}")
    rule = rules.pop() if rules else None
    properties = [(key, value) for key, value in net.properties if key != "NONDEFAULTRULE"]
    if rule is not None:
        properties.append(("NONDEFAULTRULE", rule))
    lines = []
    for part_rule, part_lines in parts:
        lines.extend(part_lines if part_rule == rule else [with_taper(line) for line in part_lines])
    write_header(out, net.name, connections, properties)
    if lines:
        write_routes(out, lines)
    else:
        out.write("      ;\n")


def main():
    parser = argparse.ArgumentParser(description="Flat DEF of a top with its tiles' routed layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        counts, instances, joined = merge(args.top, args.tile, args.out)
    except MergeError as error:
        print(f"MERGE FAIL: {error}")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1
    lines = [f"top            {args.top}", f"tile           {args.tile}", f"merged         {args.out}",
             "tiles          " + " ".join(f"{name}@({x},{y})" for name, x, y in instances),
             f"tile pins joined   {len(joined)}",
             f"joined nets    {counts['joined nets']}",
             f"components     {counts['components']}",
             f"nets           {counts['nets']}",
             f"supply shapes  {counts['supply shapes']} from the tiles",
             f"time           {counts['seconds']} s",
             "PASS: merged"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
