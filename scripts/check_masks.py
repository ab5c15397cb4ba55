# -----------------------------------------------------------------------------
# check_masks.py : changed masks of a metal-only ECO
# -----------------------------------------------------------------------------
# Usage: check_masks.py REFERENCE.gds NEW.gds TOP [--allow NAMES]
#          [--extra LAYER=NET ...] [--tech LYT] [--report FILE]
#
# Compares two GDS files of one top by hierarchy: every child cell by its
# own content, the top cell's instances as a multiset of (cell, transform),
# and the top cell's own shapes and texts per layer. A changed instance
# counts against every layer under its cell. Layer numbers and names come
# from the flow's KLayout technology at run time: the LEF/DEF layer map
# that def2stream uses, then the kit's layer properties.
#
# Exits 1 when a base layer differs, when a metal or via layer above the
# allowed ones differs without a net named for it (--extra), when a shape
# of such a layer belongs to another net, when a child cell present in both
# files differs, and when a file cannot be read, the top cell is missing or
# the new file holds a layer that is named nowhere and absent from the
# reference. Exits 0 otherwise.
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEFAULT_ALLOWED = "M1,M2,M3,M4,V1,V2,V3"
NET_PROPERTY = 1
SHOWN_NETS = 6


class CheckFailure(Exception):
    """A condition under which the check cannot judge and so fails."""


# -----------------------------------------------------------------------------
# Layer names
# -----------------------------------------------------------------------------

def default_tech():
    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home:
        raise CheckFailure("FLOW_HOME is not set, so the kit's layer map cannot be found")
    return os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")


def read_layer_map(tech_path):
    """Names to (layer, datatype) from the LEF/DEF layer map of the technology,
    and the path of its layer properties file."""
    try:
        root = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckFailure(f"cannot read the technology {tech_path}: {error}")
    map_text = root.findtext("reader-options/lefdef/layer-map") or ""
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", map_text):
        names[name] = (int(layer), int(datatype))
    if not names:
        raise CheckFailure(f"no LEF/DEF layer map in {tech_path}")
    properties = root.findtext("layer-properties_file") or ""
    properties_path = os.path.join(os.path.dirname(tech_path), properties) if properties else ""
    return names, properties_path


def read_layer_properties(path):
    """(layer, datatype) to the kit's display name, such as 'Active drawing'."""
    names = {}
    if not path or not os.path.isfile(path):
        return names
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckFailure(f"cannot read the layer properties {path}: {error}")
    for entry in root.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        label = entry.findtext("name") or ""
        if match:
            # The kit writes 'LAYER / DATATYPE  NAME'; keep the name
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label).strip()
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


class LayerTable:
    """Names of layers and their class: allowed, extra (with nets), upper
    metal or via, or base."""

    def __init__(self, map_names, display_names, allowed_names, extras):
        self.map_names = map_names
        self.number_names = {}
        for name, number in map_names.items():
            self.number_names.setdefault(number, name)
        self.display_names = display_names

        self.allowed = {}
        for name in allowed_names:
            if name not in map_names:
                raise CheckFailure(f"allowed layer {name} is not in the layer map")
            self.allowed[map_names[name]] = name

        # A metal or via of the routing stack, by its drawing number
        self.routing_levels = {}
        for name, number in map_names.items():
            match = re.fullmatch(r"([MV])(\d+)", name)
            if match:
                self.routing_levels[number] = (match.group(1), int(match.group(2)))

        # Local interconnect and V0 are base layers, as are label and pin
        # datatypes, so only M1 and above or V1 and above count as upper
        self.extra_nets = collections.defaultdict(set)
        for layer_name, net in extras:
            number = map_names.get(layer_name)
            if number is None or number not in self.routing_levels:
                raise CheckFailure(f"extra layer {layer_name} is not a metal or via of the layer map")
            if number in self.allowed:
                raise CheckFailure(f"extra layer {layer_name} is already allowed")
            if not self.is_upper(number):
                raise CheckFailure(f"extra layer {layer_name} is not above the allowed layers")
            self.extra_nets[number].add(net)

    def is_upper(self, number):
        """A metal or via of the stack above every allowed one."""
        if number not in self.routing_levels:
            return False
        kind, level = self.routing_levels[number]
        allowed_levels = [self.routing_levels[n] for n in self.allowed if n in self.routing_levels]
        highest = max((lv for k, lv in allowed_levels if k == kind), default=0)
        return level > highest

    def name(self, number):
        if number in self.number_names:
            return self.number_names[number]
        if number in self.display_names:
            return self.display_names[number]
        return "unnamed"

    def is_named(self, number):
        return number in self.number_names or number in self.display_names

    def text(self, number):
        return f"{number[0]}/{number[1]}"


# -----------------------------------------------------------------------------
# Reading and signatures
# -----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckFailure(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckFailure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckFailure(f"{path} holds no cell {top_name}")
    return layout, top


def layer_numbers(layout):
    """Layer index to (layer, datatype)."""
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}


def shape_key(shape):
    """A shape's geometry as text; properties such as net names are left out,
    since they are not part of a mask."""
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_text():
        return f"text {shape.text}"
    return f"other {shape}"


def instance_key(layout, instance):
    name = layout.cell(instance.cell_index).name
    key = f"{name} {instance.cplx_trans}"
    if instance.is_regular_array():
        key += f" array a={instance.a} b={instance.b} na={instance.na} nb={instance.nb}"
    return key


def cell_shapes(layout, numbers, cell):
    """Per layer number: Counter of shape keys and Counter of text keys."""
    shapes = {}
    texts = {}
    for index, number in numbers.items():
        container = cell.shapes(index)
        if container.size() == 0:
            continue
        shape_counter = collections.Counter()
        text_counter = collections.Counter()
        for shape in container.each():
            key = shape_key(shape)
            if shape.is_text():
                text_counter[key] += 1
            else:
                shape_counter[key] += 1
        if shape_counter:
            shapes[number] = shape_counter
        if text_counter:
            texts[number] = text_counter
    return shapes, texts


def cell_instances(layout, cell):
    return collections.Counter(instance_key(layout, instance) for instance in cell.each_inst())


class FlatCounts:
    """Shapes per layer number under a cell, its hierarchy included, by
    cell name; memoized, since the tile and vias are placed many times."""

    def __init__(self, layout, numbers):
        self.layout = layout
        self.numbers = numbers
        self.memo = {}

    def of(self, cell_index):
        if cell_index in self.memo:
            return self.memo[cell_index]
        cell = self.layout.cell(cell_index)
        counts = collections.Counter()
        for index, number in self.numbers.items():
            size = cell.shapes(index).size()
            if size:
                counts[number] += size
        for instance in cell.each_inst():
            copies = instance.size() if instance.is_regular_array() else 1
            for number, size in self.of(instance.cell_index).items():
                counts[number] += size * copies
        self.memo[cell_index] = counts
        return counts

    def of_name(self, name):
        cell = self.layout.cell(name)
        return self.of(cell.cell_index()) if cell is not None else collections.Counter()


def counter_difference(old, new):
    added = new - old
    removed = old - new
    return added, removed


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

class LayerChange:
    def __init__(self):
        self.own_added = 0
        self.own_removed = 0
        self.instance_added = 0
        self.instance_removed = 0
        self.cell_added = 0
        self.cell_removed = 0
        self.texts_added = 0
        self.texts_removed = 0
        self.nets = collections.Counter()
        self.foreign_nets = collections.Counter()
        self.unnamed_shapes = 0

    def added(self):
        return self.own_added + self.instance_added + self.cell_added

    def removed(self):
        return self.own_removed + self.instance_removed + self.cell_removed

    def any(self):
        return self.added() or self.removed() or self.texts_added or self.texts_removed


def nets_of_changed(top, index, keys):
    """Net names of the top cell's shapes on one layer whose keys changed."""
    nets = collections.Counter()
    unnamed = 0
    remaining = collections.Counter(keys)
    for shape in top.shapes(index).each():
        if shape.is_text():
            continue
        key = shape_key(shape)
        if remaining[key] > 0:
            remaining[key] -= 1
            net = shape.property(NET_PROPERTY)
            if net is None:
                unnamed += 1
            else:
                nets[str(net)] += 1
    return nets, unnamed


def compare(reference_path, new_path, top_name, table, out):
    started = time.time()
    old_layout, old_top = read_layout(reference_path, top_name)
    new_layout, new_top = read_layout(new_path, top_name)
    old_numbers = layer_numbers(old_layout)
    new_numbers = layer_numbers(new_layout)
    old_index = {number: index for index, number in old_numbers.items()}
    new_index = {number: index for index, number in new_numbers.items()}
    old_flat = FlatCounts(old_layout, old_numbers)
    new_flat = FlatCounts(new_layout, new_numbers)
    changes = collections.defaultdict(LayerChange)
    failures = []
    notes = []

    # Layers with shapes anywhere in each file
    old_present = {number for number, size in old_flat.of(old_top.cell_index()).items() if size}
    new_present = {number for number, size in new_flat.of(new_top.cell_index()).items() if size}

    # A layer named nowhere and new to the design cannot be judged
    for number in sorted(new_present - old_present):
        if not table.is_named(number):
            failures.append(f"unknown layer {table.text(number)} in the new file")

    # Child cells by name
    old_cells = {cell.name: cell for cell in old_layout.each_cell() if cell.name != top_name}
    new_cells = {cell.name: cell for cell in new_layout.each_cell() if cell.name != top_name}
    differing = []
    for name in sorted(set(old_cells) & set(new_cells)):
        old_shapes, old_texts = cell_shapes(old_layout, old_numbers, old_cells[name])
        new_shapes, new_texts = cell_shapes(new_layout, new_numbers, new_cells[name])
        old_instances = cell_instances(old_layout, old_cells[name])
        new_instances = cell_instances(new_layout, new_cells[name])
        if (old_shapes, old_texts, old_instances) == (new_shapes, new_texts, new_instances):
            continue
        differing.append(name)
        layers = set()
        for number in set(old_shapes) | set(new_shapes):
            added, removed = counter_difference(old_shapes.get(number, collections.Counter()),
                                                new_shapes.get(number, collections.Counter()))
            changes[number].cell_added += sum(added.values())
            changes[number].cell_removed += sum(removed.values())
            if added or removed:
                layers.add(number)
        for number in set(old_texts) | set(new_texts):
            added, removed = counter_difference(old_texts.get(number, collections.Counter()),
                                                new_texts.get(number, collections.Counter()))
            changes[number].texts_added += sum(added.values())
            changes[number].texts_removed += sum(removed.values())
            if added or removed:
                layers.add(number)
        added, removed = counter_difference(old_instances, new_instances)
        for key, copies in added.items():
            for number, size in new_flat.of_name(key.split(" ", 1)[0]).items():
                changes[number].cell_added += size * copies
                layers.add(number)
        for key, copies in removed.items():
            for number, size in old_flat.of_name(key.split(" ", 1)[0]).items():
                changes[number].cell_removed += size * copies
                layers.add(number)
        failures.append(f"child cell {name} differs on "
                        + (", ".join(f"{table.name(n)} {table.text(n)}" for n in sorted(layers))
                           or "its instances"))

    # A cell in one file only counts against the layers under it; a new
    # via cell of the allowed layers is what a metal-only change may add
    only_old = sorted(set(old_cells) - set(new_cells))
    only_new = sorted(set(new_cells) - set(old_cells))
    for name in only_new:
        numbers = sorted(n for n, size in new_flat.of_name(name).items() if size)
        notes.append(f"cell {name} is in the new file only, layers "
                     + (", ".join(table.text(n) for n in numbers) or "none"))
    for name in only_old:
        numbers = sorted(n for n, size in old_flat.of_name(name).items() if size)
        notes.append(f"cell {name} is in the reference only, layers "
                     + (", ".join(table.text(n) for n in numbers) or "none"))

    # Top cell's instances as a multiset; each changed one counts against
    # every layer under its cell
    old_instances = cell_instances(old_layout, old_top)
    new_instances = cell_instances(new_layout, new_top)
    added_instances, removed_instances = counter_difference(old_instances, new_instances)
    for key, copies in added_instances.items():
        for number, size in new_flat.of_name(key.split(" ", 1)[0]).items():
            changes[number].instance_added += size * copies
    for key, copies in removed_instances.items():
        for number, size in old_flat.of_name(key.split(" ", 1)[0]).items():
            changes[number].instance_removed += size * copies

    # A cell without shapes (the SRAM, whose layout is not merged) has no
    # layer to count against, so any change of its instances fails
    for key in sorted(added_instances) + sorted(removed_instances):
        name = key.split(" ", 1)[0]
        flat = new_flat.of_name(name) if key in added_instances else old_flat.of_name(name)
        if not any(flat.values()):
            failures.append(f"instance of {name}, a cell without shapes, added, removed or moved: {key}")

    # Top cell's own shapes and texts per layer
    old_shapes, old_texts = cell_shapes(old_layout, old_numbers, old_top)
    new_shapes, new_texts = cell_shapes(new_layout, new_numbers, new_top)
    for number in set(old_shapes) | set(new_shapes):
        added, removed = counter_difference(old_shapes.get(number, collections.Counter()),
                                            new_shapes.get(number, collections.Counter()))
        if not added and not removed:
            continue
        change = changes[number]
        change.own_added += sum(added.values())
        change.own_removed += sum(removed.values())

        # Nets of the changed shapes, from the net name each shape carries
        for layout_top, index_of, keys in ((new_top, new_index, added), (old_top, old_index, removed)):
            if keys and number in index_of:
                nets, unnamed = nets_of_changed(layout_top, index_of[number], keys)
                change.nets.update(nets)
                change.unnamed_shapes += unnamed
    for number in set(old_texts) | set(new_texts):
        added, removed = counter_difference(old_texts.get(number, collections.Counter()),
                                            new_texts.get(number, collections.Counter()))
        changes[number].texts_added += sum(added.values())
        changes[number].texts_removed += sum(removed.values())

    # Verdict per layer
    changed_lines = []
    changed = sorted(number for number, change in changes.items() if change.any())
    for number in changed:
        change = changes[number]
        verdict, reason = judge_layer(table, number, change)
        if not verdict:
            failures.append(f"layer {table.name(number)} {table.text(number)} differs: {reason}")
        changed_lines.append(format_change(table, number, change, reason))

    identical = sorted((old_present | new_present) - set(changed))

    # Report
    out(f"check_masks: reference {reference_path}")
    out(f"check_masks: new       {new_path}")
    out(f"check_masks: top {top_name}; allowed "
        + ", ".join(f"{name} {table.text(number)}" for number, name in sorted(table.allowed.items()))
        + "; extra "
        + (", ".join(f"{table.name(n)} {table.text(n)} for {' '.join(sorted(nets))}"
                     for n, nets in sorted(table.extra_nets.items())) or "none"))
    out(f"cells: {len(set(old_cells) & set(new_cells))} compared, {len(differing)} differ, "
        f"{len(only_new)} in the new file only, {len(only_old)} in the reference only")
    out(f"top instances: {sum(old_instances.values())} in the reference, {sum(new_instances.values())} new, "
        f"{sum(added_instances.values())} added, {sum(removed_instances.values())} removed or moved")
    for key, copies in sorted(added_instances.items())[:SHOWN_NETS]:
        out(f"  instance added   {key}" + (f" x{copies}" if copies > 1 else ""))
    for key, copies in sorted(removed_instances.items())[:SHOWN_NETS]:
        out(f"  instance removed {key}" + (f" x{copies}" if copies > 1 else ""))
    for note in notes:
        out(f"note: {note}")
    out("# changed layers: name, layer/datatype, shapes added and removed (top cell's own, "
        "under placed instances, in child cells), texts, verdict")
    for line in changed_lines:
        out(line)
    out(f"identical layers ({len(identical)}): "
        + ", ".join(f"{table.name(n)} {table.text(n)}" for n in identical))
    for failure in failures:
        out(f"FAIL {failure}")
    out(f"check_masks: time {time.time() - started:.1f} s")
    if failures:
        out(f"check_masks: FAIL, {len(changed)} layers changed, {len(failures)} items failed")
        return 1
    out(f"check_masks: PASS, {len(changed)} layers changed ("
        + (", ".join(table.name(n) for n in changed) or "none") + "), all allowed")
    return 0


def judge_layer(table, number, change):
    """(passes, reason) for one changed layer."""
    if number in table.allowed:
        return True, "allowed"
    if number in table.extra_nets:
        named = table.extra_nets[number]
        foreign = sorted(set(change.nets) - named)
        if foreign:
            return False, f"extra layer, shapes of other nets ({' '.join(foreign[:SHOWN_NETS])})"
        if change.unnamed_shapes:
            return False, f"extra layer, {change.unnamed_shapes} changed shapes carry no net name"
        return True, f"extra layer for {' '.join(sorted(named))}"
    if table.is_upper(number):
        return False, "above the allowed layers, no net named for it"
    if re.fullmatch(r"[MV]\d+\.(PIN|LABEL)", table.name(number)):
        return False, "pin or label datatype, not allowed"
    return False, "base layer"


def format_change(table, number, change, reason):
    nets = ""
    if change.nets:
        shown = sorted(change.nets)[:SHOWN_NETS]
        more = len(change.nets) - len(shown)
        nets = f"  nets {len(change.nets)} ({' '.join(shown)}{' ...' if more > 0 else ''})"
    return (f"changed {table.name(number):<16} {table.text(number):<7} "
            f"added {change.added():>7} removed {change.removed():>7} "
            f"(own +{change.own_added}/-{change.own_removed}, "
            f"instances +{change.instance_added}/-{change.instance_removed}, "
            f"cells +{change.cell_added}/-{change.cell_removed}) "
            f"texts +{change.texts_added}/-{change.texts_removed}  {reason}{nets}")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Changed masks of a metal-only ECO")
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("top")
    parser.add_argument("--allow", default=DEFAULT_ALLOWED,
                        help="allowed layers by layer-map name, comma-separated")
    parser.add_argument("--extra", action="append", default=[], metavar="LAYER=NET",
                        help="a layer above the allowed ones and a net that may change on it")
    parser.add_argument("--tech", default="", help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--report", default="", help="also write the report to this file")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    lines = []

    def out(text):
        print(text, flush=True)
        lines.append(text)

    try:
        extras = []
        for entry in arguments.extra:
            if "=" not in entry or not entry.split("=", 1)[1]:
                raise CheckFailure(f"extra layer '{entry}' is not LAYER=NET")
            extras.append(tuple(entry.split("=", 1)))
        tech = arguments.tech or default_tech()
        map_names, properties_path = read_layer_map(tech)
        table = LayerTable(map_names, read_layer_properties(properties_path),
                           [name for name in arguments.allow.split(",") if name], extras)
        if not table.allowed:
            raise CheckFailure("no allowed layer")
        out(f"check_masks: layer map {tech}")
        status = compare(arguments.reference, arguments.new, arguments.top, table, out)
    except CheckFailure as failure:
        out(f"FAIL {failure}")
        out("check_masks: FAIL, the check could not judge")
        status = 1
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
