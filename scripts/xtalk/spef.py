"""spef.py : reader and coupling rewriter for the SPEF that extraction writes

The crosstalk analysis reads every SPEF through this module. It keeps, for
each net, the total capacitance, the capacitances to ground, the coupling
capacitances with the net on the other side, the resistances and the pins.
Any line that it does not understand stops it (SpefError with the file and
line number), since a skipped line would make a coupling or a total vanish.

Units: capacitances are returned in fF and resistances in ohm, whatever the
file's *C_UNIT and *R_UNIT say.
"""

import re


class SpefError(Exception):
    """A SPEF that cannot be read as a whole."""


# Scale of each unit to fF and to ohm
CAP_UNITS = {"FF": 1.0, "PF": 1.0e3, "NF": 1.0e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1.0e3}


class Net:
    """One *D_NET section, with its names resolved through the name map."""

    def __init__(self, name, total):
        self.name = name
        self.total = total          # fF, as the *D_NET line states it
        self.pins = []              # (kind, pin, direction, cell): kind 'P' port or 'I' instance pin
        self.ground = []            # (node, fF)
        self.couplings = []         # (own node, other node, fF); the other net is resolved later
        self.resistors = []         # (node, node, ohm)

    def ground_cap(self):
        return sum(value for _, value in self.ground)

    def coupling_cap(self):
        return sum(value for _, _, value in self.couplings)

    def wire_res(self):
        return sum(value for _, _, value in self.resistors)

    def drivers(self):
        """Pins that drive the net: instance outputs and input ports."""
        return [pin for pin in self.pins
                if (pin[0] == "I" and pin[2] in ("O", "B")) or (pin[0] == "P" and pin[2] in ("I", "B"))]

    def loads(self):
        """Pins that the net drives: instance inputs and output ports."""
        return [pin for pin in self.pins
                if (pin[0] == "I" and pin[2] in ("I", "B")) or (pin[0] == "P" and pin[2] in ("O", "B"))]


class Spef:
    """A whole SPEF: header, name map, ports and nets."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.cap_scale = None
        self.res_scale = None
        self.name_map = {}
        self.nets = {}
        self.pin_net = {}           # pin or port name -> net name

    def resolve(self, token):
        """A name as the file writes it, with a mapped prefix replaced."""
        if token.startswith("*"):
            head, sep, tail = token.partition(":")
            if head not in self.name_map:
                raise SpefError(f"{self.path}: name {head} is not in the name map")
            return self.name_map[head] + sep + tail
        return token

    def node_net(self, node):
        """The net a node belongs to: a pin's net, or the net before ':N'."""
        if node in self.pin_net:
            return self.pin_net[node]
        head, sep, tail = node.rpartition(":")
        if sep and head in self.nets:
            return head
        if node in self.nets:
            return node
        raise SpefError(f"{self.path}: node {node} belongs to no net")

    def other_net(self, net, own, other):
        """The net on the far side of a coupling listed under 'net'."""
        first = self.node_net(own)
        second = self.node_net(other)
        if first == net.name:
            return second
        if second == net.name:
            return first
        raise SpefError(f"{self.path}: coupling {own} {other} listed under {net.name} touches neither node of it")


def _unit(words, table, line_number, path):
    if len(words) != 3:
        raise SpefError(f"{path}:{line_number}: unit line not understood")
    key = words[2].upper()
    if key not in table:
        raise SpefError(f"{path}:{line_number}: unit {words[2]} not known")
    return float(words[1]) * table[key]


def parse(path):
    """Reads a whole SPEF. Raises SpefError on any line it does not understand."""
    spef = Spef(path)
    section = "header"
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            key = words[0]

            if key == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: *D_NET line not understood")
                name = spef.resolve(words[1])
                net = Net(name, float(words[2]) * spef.cap_scale)
                if name in spef.nets:
                    raise SpefError(f"{path}:{number}: net {name} listed twice")
                spef.nets[name] = net
                section = "net"
                continue
            if key == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: *END outside a net")
                net = None
                section = "between"
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {key} outside a net")
                section = key
                continue

            if section == "header":
                if key == "*NAME_MAP":
                    section = "map"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif key == "*DESIGN":
                    spef.design = line.split('"')[1] if '"' in line else words[1]
                elif key == "*C_UNIT":
                    spef.cap_scale = _unit(words, CAP_UNITS, number, path)
                elif key == "*R_UNIT":
                    spef.res_scale = _unit(words, RES_UNITS, number, path)
                elif key.startswith("*") and key[1:].isupper() or key in ("*SPEF",):
                    pass  # other header keywords carry nothing the analysis uses
                else:
                    raise SpefError(f"{path}:{number}: header line not understood: {line[:60]}")
                continue
            if section == "map":
                if key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                    continue
                if len(words) == 2 and re.fullmatch(r"\*\d+", key):
                    spef.name_map[key] = words[1]
                    continue
                raise SpefError(f"{path}:{number}: name map line not understood: {line[:60]}")
            if section == "ports":
                if len(words) >= 2 and words[1] in ("I", "O", "B"):
                    continue
                raise SpefError(f"{path}:{number}: port line not understood: {line[:60]}")
            if section == "*CONN":
                if key in ("*I", "*P") and len(words) >= 3:
                    pin = spef.resolve(words[1])
                    cell = ""
                    if "*D" in words:
                        cell = words[words.index("*D") + 1]
                    net.pins.append((key[1], pin, words[2], cell))
                    spef.pin_net[pin] = net.name
                    continue
                raise SpefError(f"{path}:{number}: connection line not understood: {line[:60]}")
            if section == "*CAP":
                if len(words) == 3:
                    net.ground.append((spef.resolve(words[1]), float(words[2]) * spef.cap_scale))
                    continue
                if len(words) == 4:
                    net.couplings.append((spef.resolve(words[1]), spef.resolve(words[2]),
                                          float(words[3]) * spef.cap_scale))
                    continue
                raise SpefError(f"{path}:{number}: capacitance line not understood: {line[:60]}")
            if section == "*RES":
                if len(words) == 4:
                    net.resistors.append((spef.resolve(words[1]), spef.resolve(words[2]),
                                          float(words[3]) * spef.res_scale))
                    continue
                raise SpefError(f"{path}:{number}: resistance line not understood: {line[:60]}")
            raise SpefError(f"{path}:{number}: line not understood: {line[:60]}")

    if net is not None:
        raise SpefError(f"{path}: the last net has no *END")
    if spef.design is None or spef.cap_scale is None or spef.res_scale is None:
        raise SpefError(f"{path}: *DESIGN, *C_UNIT or *R_UNIT missing")
    if not spef.nets:
        raise SpefError(f"{path}: no net")
    return spef


def coupling_table(spef):
    """Every coupling as (victim net, aggressor net, fF), once per listing.

    A coupling listed under both nets appears twice, once with each net as
    the victim, which is how each net's own total counts it."""
    rows = []
    for net in spef.nets.values():
        for own, other, value in net.couplings:
            rows.append((net.name, spef.other_net(net, own, other), value))
    return rows


def check_totals(spef, tolerance_ff=1.0e-3):
    """Nets whose stated total differs from the sum of their capacitances."""
    wrong = []
    for net in spef.nets.values():
        summed = net.ground_cap() + net.coupling_cap()
        if abs(summed - net.total) > tolerance_ff + 1.0e-6 * net.total:
            wrong.append((net.name, net.total, summed))
    return wrong


def write_scaled(spef, target, factor):
    """Writes a copy of spef's file whose couplings are scaled.

    factor(victim, aggressor) gives the multiplier of each coupling listed
    under 'victim'; each *D_NET total is restated from its new sum. Timing
    reads a coupling as a capacitance to ground on the node of its own net,
    so the copy stands for the couplings at that multiple."""
    factor_cache = {}
    with open(spef.path) as source, open(target, "w") as out:
        block = []
        for raw in source:
            if raw.startswith("*D_NET"):
                block = [raw]
                continue
            if block:
                block.append(raw)
                if raw.startswith("*END"):
                    _write_net(spef, block, factor, factor_cache, out)
                    block = []
                continue
            out.write(raw)
        if block:
            raise SpefError(f"{spef.path}: the last net has no *END")


def _write_net(spef, block, factor, cache, out):
    words = block[0].split()
    name = spef.resolve(words[1])
    net = spef.nets[name]
    total = 0.0
    lines = []
    section = None
    for raw in block[1:]:
        parts = raw.split()
        if raw.startswith("*"):
            section = parts[0]
            lines.append(raw)
            continue
        if section == "*CAP" and len(parts) == 4:
            own, other = spef.resolve(parts[1]), spef.resolve(parts[2])
            aggressor = spef.other_net(net, own, other)
            key = (name, aggressor)
            if key not in cache:
                cache[key] = factor(name, aggressor)
            value = float(parts[3]) * cache[key]
            total += value
            lines.append(f"{parts[0]} {parts[1]} {parts[2]} {value:.6g}\n")
            continue
        if section == "*CAP" and len(parts) == 3:
            total += float(parts[2])
        lines.append(raw)
    out.write(f"*D_NET {words[1]} {total:.6g}\n")
    out.writelines(lines)


def check_sections(path):
    """Raises SpefError where a net section opens before the last one ended.

    parse() starts a new net at each *D_NET, so a file with an *END cut
    out would read as whole; this pass refuses it."""
    open_net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            if raw.startswith("*D_NET"):
                if open_net is not None:
                    raise SpefError(f"{path}:{number}: *D_NET before the *END of the net opened on line {open_net}")
                open_net = number
            elif raw.startswith("*END"):
                if open_net is None:
                    raise SpefError(f"{path}:{number}: *END outside a net")
                open_net = None
    if open_net is not None:
        raise SpefError(f"{path}: the net opened on line {open_net} has no *END")


def split_nets(spef):
    """Nets whose resistors leave a pin apart from the others.

    Each pin of a routed net is reached from every other through the net's
    resistors; a cut resistor line or wiring that the extractor did not
    join leaves the net in pieces. Returns (net, pins apart) pairs."""
    split = []
    for net in spef.nets.values():
        if len(net.pins) < 2 or not net.resistors:
            continue
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second, _ in net.resistors:
            parent[root(first)] = root(second)
        pins = [pin for _, pin, _, _ in net.pins]
        groups = {}
        for pin in pins:
            groups.setdefault(root(pin), []).append(pin)
        if len(groups) > 1:
            largest = max(groups.values(), key=len)
            split.append((net.name, [pin for pin in pins if pin not in largest]))
    return split
