#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice_def.py : ECO 2's routed nets spliced into the released DEF
# -----------------------------------------------------------------------------
# The ECO stage routes the ECO's nets in a scratch session in which every
# other net is special (DR-11). This script takes the released DEF as it
# is and replaces only the NETS entries of the ECO's nets by the scratch
# session's, adding the new nets in the section's name order. Every other
# line of the released DEF is copied unchanged, so that no other net,
# cell, pin or special net can differ.
#
# Checks, each of which stops the script with exit 1:
#   1. The scratch session's NETS section holds exactly the ECO's nets.
#   2. Its COMPONENTS and PINS sections equal the released ones, line for
#      line: the router moved no cell and no pin.
#   3. Each ECO net with two pins or more has a ROUTED wire, on the
#      allowed layers alone.
#   4. Each released net that is not the ECO's keeps its entry text.
#
# Usage: splice_def.py START_DEF SCRATCH_DEF ECO_NETS OUT_DEF
#   ECO_NETS: one line a net, 'NAME KIND', written by the ECO stage.

import re
import sys

ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "VIA12", "VIA23", "VIA34"}


def fail(message):
    print(f"splice_def: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section_bounds(lines, name, path):
    """Index of the 'NAME n ;' line and of its 'END NAME' line."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        fail(f"{path} has no complete {name} section")
    return start, end


def net_entries(lines, start, end, path):
    """Entries of a NETS section in order: list of (name, [lines])."""
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            if current is not None:
                fail(f"{path}: entry of {current[0]} has no closing ';'")
            name = line.split()[1].replace("\\", "")
            current = (name, [line])
        elif current is not None:
            current[1].append(line)
        elif line.strip():
            fail(f"{path}: unread line in NETS: {line.strip()}")
        if current is not None and line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        fail(f"{path}: entry of {current[0]} has no closing ';'")
    return entries


def entry_layers(entry_lines):
    """Layers and vias named in an entry's routing."""
    text = "".join(entry_lines)
    if "+ ROUTED" not in text:
        return set()
    routing = text[text.index("+ ROUTED"):]
    names = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", routing))
    names |= set(re.findall(r"\)\s+(VIA\w+)", routing))
    return names


def entry_pins(entry_lines):
    head = "".join(entry_lines).split("+")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def main():
    if len(sys.argv) != 5:
        fail("usage: splice_def.py START_DEF SCRATCH_DEF ECO_NETS OUT_DEF")
    start_path, scratch_path, nets_path, out_path = sys.argv[1:]
    start = read_lines(start_path)
    scratch = read_lines(scratch_path)

    eco_nets = {}
    for line in read_lines(nets_path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or fields[1] not in ("new", "joined", "cut"):
            fail(f"unread line in {nets_path}: {line.strip()}")
        eco_nets[fields[0]] = fields[1]
    if not eco_nets:
        fail(f"{nets_path} names no net")

    # 2. Cells and pins as released
    for section in ("COMPONENTS", "PINS"):
        a0, a1 = section_bounds(start, section, start_path)
        b0, b1 = section_bounds(scratch, section, scratch_path)
        if start[a0:a1 + 1] != scratch[b0:b1 + 1]:
            fail(f"the scratch session's {section} differ from the released ones")

    # 1. The scratch session routed the ECO's nets alone. Its held nets are
    # special: their shapes stand in SPECIALNETS, and NETS gives their pins
    # alone, which must be the released ones.
    n0, n1 = section_bounds(start, "NETS", start_path)
    released = net_entries(start, n0, n1, start_path)
    released_pins = {name: entry_pins(entry) for name, entry in released}
    s0, s1 = section_bounds(scratch, "NETS", scratch_path)
    routed = {}
    for name, entry in net_entries(scratch, s0, s1, scratch_path):
        if name in eco_nets:
            routed[name] = entry
        elif "+ ROUTED" in "".join(entry):
            fail(f"held net {name} has a regular wire in the scratch session")
        elif entry_pins(entry) != released_pins.get(name):
            fail(f"held net {name} has other pins than released")
    missing = sorted(set(eco_nets) - set(routed))
    if missing:
        fail(f"ECO nets missing from the scratch session: {missing[:5]}")

    # 3. Wires of the ECO's nets
    for name, entry in routed.items():
        layers = entry_layers(entry)
        if len(entry_pins(entry)) >= 2 and not layers:
            fail(f"ECO net {name} has no wire")
        if layers - ALLOWED_LAYERS:
            fail(f"ECO net {name} has wire on {sorted(layers - ALLOWED_LAYERS)}")

    # Splice
    released_names = {name for name, _ in released}
    for name, kind in eco_nets.items():
        if (kind == "new") == (name in released_names):
            fail(f"ECO net {name} is '{kind}' but is {'' if name in released_names else 'not '}released")
    # The writer orders nets by name; a new net takes its place in that
    # order, as the database of the finish stage writes it.
    names = [name for name, _ in released]
    if names != sorted(names):
        fail(f"{start_path}: NETS are not in name order; a new net has no defined place")
    new_names = sorted(name for name, kind in eco_nets.items() if kind == "new")
    pending = list(new_names)
    body = []
    kept = 0
    for name, entry in released:
        while pending and pending[0] < name:
            body.extend(routed[pending.pop(0)])
        if name in eco_nets:
            body.extend(routed[name])
        else:
            body.extend(entry)
            kept += 1
    for name in pending:
        body.extend(routed[name])
    count = len(released) + len(new_names)
    out = start[:n0] + [f"NETS {count} ;\n"] + body + start[n1:]

    # 4. Every other entry as released, read back from what is written
    written = net_entries(out, n0, n0 + 1 + len(body), out_path)
    released_text = dict(released)
    for name, entry in written:
        if name not in eco_nets and entry != released_text.get(name):
            fail(f"net {name} differs from its released entry")

    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"splice_def: {len(eco_nets)} ECO nets ({len(new_names)} new), "
          f"{kept} released nets kept as they were, {count} nets written to {out_path}")


if __name__ == "__main__":
    main()
