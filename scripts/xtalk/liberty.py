# -----------------------------------------------------------------------------
# liberty.py : Liberty reader for the crosstalk analysis
# -----------------------------------------------------------------------------
# Reads only what the glitch check needs: the supply, and for the cells
# asked for, their pins (direction, capacitance, clock and clock-gate
# roles) and the output pins' delay and transition tables. Times are in ps
# and capacitances in fF, as the kit's libraries state them; a library in
# other units is refused.
import gzip
import re


class LibertyError(Exception):
    """A Liberty file that cannot be read as the analysis needs it."""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*&|^\'\[\]]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _parse_group(tokens, position, path):
    """Parses statements up to the closing brace; returns (group body, next position)."""
    body = Group(None, [])
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return body, position + 1
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # A simple attribute is one token; its ';' may be left out
            body.attributes[name] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following != "(":
            raise LibertyError(f"{path}: statement not understood near '{name} {following}'")
        close = tokens.index(")", position + 2)
        args = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
        after = tokens[close + 1] if close + 1 < len(tokens) else ""
        if after == "{":
            child, position = _parse_group(tokens, close + 2, path)
            child.kind = name
            child.args = args
            body.groups.append(child)
            continue
        body.complex.setdefault(name, []).append(args)
        position = close + 2 if after == ";" else close + 1
    raise LibertyError(f"{path}: group not closed")


def _text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def _block(text, start, path):
    """End of the brace group opening at or after 'start'."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise LibertyError(f"{path}: group not closed")


class Library:
    """The cells asked for, from one or more Liberty files of one corner."""

    def __init__(self, paths, wanted=None):
        self.supply = None
        self.cells = {}
        self.templates = {}
        for path in paths:
            self._read(path, wanted)

    def _read(self, path, wanted):
        text = _text(path)
        head = text[:text.find("cell (") if "cell (" in text else len(text)]
        supply = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", head)
        time_unit = re.search(r'time_unit\s*:\s*"?([0-9.]*\s*[a-z]+)"?\s*;', head)
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([a-z]+)\s*\)", head)
        if not time_unit or not load_unit:
            raise LibertyError(f"{path}: no time_unit or capacitive_load_unit")
        units = (time_unit.group(1).replace(" ", ""), float(load_unit.group(1)), load_unit.group(2))
        # A macro's view (the SRAM's, typical only) states ns and pF and a
        # nominal voltage without a voltage map. Its table slopes (ns/pF)
        # equal those in ps/fF; its pin capacitances are scaled to fF, and
        # its voltage does not set the corner's supply.
        if units == ("1ps", 1.0, "ff") and supply:
            cap_scale = 1.0
            value = float(supply.group(1))
            if self.supply is not None and abs(self.supply - value) > 1e-9:
                raise LibertyError(f"{path}: VDD {value} V differs from {self.supply} V of the other files")
            self.supply = value
        elif units == ("1ns", 1.0, "pf") and not supply and re.search(r"nom_voltage\s*:", head):
            cap_scale = 1000.0
        else:
            raise LibertyError(f"{path}: no VDD voltage_map, or units other than 1ps and 1ff (1ns and 1pf for a macro)")

        # Bus types (the SRAM's address and data buses): name -> bit range
        self.bus_types = getattr(self, "bus_types", {})
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", head):
            low = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
            high = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
            if not low or not high:
                raise LibertyError(f"{path}: bus type {match.group(1)} without bit_from and bit_to")
            first, last = int(low.group(1)), int(high.group(1))
            self.bus_types[match.group(1)] = range(min(first, last), max(first, last) + 1)

        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", head):
            end = _block(text, match.end(), path)
            group, _ = _parse_group(TOKEN.findall(text[text.index("{", match.end()) + 1:end]), 0, path)
            merged = dict(group.attributes)
            merged.update({key: " ".join(values[0]) for key, values in group.complex.items()})
            self.templates[match.group(1)] = merged

        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if wanted is not None and name not in wanted:
                continue
            end = _block(text, match.end(), path)
            tokens = TOKEN.findall(text[text.index("{", match.end()) + 1:end])
            group, _ = _parse_group(tokens, 0, path)
            group.kind, group.args = "cell", [name]
            self.cells[name] = Cell(name, group, self.templates, path, cap_scale, self.bus_types)


class Cell:
    def __init__(self, name, group, templates, path, cap_scale=1.0, bus_types=None):
        self.name = name
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable")
                               or group.find("memory"))
        self.gate = "clock_gating_integrated_cell" in group.attributes
        self.pins = {}
        for pin in group.find("pin"):
            for pin_name in pin.args:
                self.pins[pin_name] = Pin(pin_name, pin, templates, path, name, cap_scale)
        # Each bit of a bus is a pin of its own, with the bus's attributes.
        for bus in group.find("bus"):
            kind = bus.attributes.get("bus_type", "")
            if not bus_types or kind not in bus_types:
                raise LibertyError(f"{path}: bus {bus.args} of {name} has no known bus_type '{kind}'")
            for bus_name in bus.args:
                for bit in bus_types[kind]:
                    pin_name = f"{bus_name}[{bit}]"
                    self.pins[pin_name] = Pin(pin_name, bus, templates, path, name, cap_scale)


class Pin:
    def __init__(self, name, group, templates, path, cell, cap_scale=1.0):
        self.name = name
        self.direction = group.attributes.get("direction", "")
        values = [float(group.attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                  if key in group.attributes]
        self.capacitance = cap_scale * max(values) if values else 0.0
        self.clock = group.attributes.get("clock") == "true"
        self.gate_enable = group.attributes.get("clock_gate_enable_pin") == "true"
        self.gate_test = group.attributes.get("clock_gate_test_pin") == "true"
        self.tables = {"cell_rise": [], "cell_fall": [], "rise_transition": [], "fall_transition": []}
        for timing in group.find("timing"):
            for kind in self.tables:
                for table in timing.find(kind):
                    self.tables[kind].append(_table(table, templates, path, f"{cell}/{name}"))


def _numbers(text):
    return [float(word) for word in re.split(r"[,\s]+", text.strip().strip('"')) if word]


def _table(group, templates, path, where):
    """(slews, loads, rows) with rows[slew index][load index], in ps and fF."""
    template = templates.get(group.args[0] if group.args else "", {})
    index_1 = group.complex.get("index_1") or [[template.get("index_1", "")]]
    index_2 = group.complex.get("index_2") or [[template.get("index_2", "")]]
    first = _numbers(" ".join(index_1[0]))
    second = _numbers(" ".join(index_2[0]))
    rows = [_numbers(" ".join([row])) for row in group.complex.get("values", [[]])[0]]
    # A one-dimensional table against load alone (the SRAM's output
    # transitions) stands as one row at a single input slew of 0.
    if (not second and len(rows) == 1 and len(rows[0]) == len(first)
            and template.get("variable_1") == "total_output_net_capacitance" and not template.get("variable_2")):
        return [0.0], first, rows
    if not first or not second or len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise LibertyError(f"{path}: table of {where} not understood")
    variable_1 = template.get("variable_1", "input_net_transition")
    if variable_1 == "total_output_net_capacitance":
        rows = [list(column) for column in zip(*rows)]
        first, second = second, first
    return first, second, rows
