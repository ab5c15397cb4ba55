#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# margin.py : receivers' noise margins from the kit's cells
# -----------------------------------------------------------------------------
# Usage: margin.py --out TSV [--work DIR] [--corners SS,TT,FF] [--jobs N]
#
# Method
#   1. Each receiving input class has representative cells, chosen from the
#      cell census of the released final netlists (RECEIVERS below). Every
#      cell is taken in the threshold flavours that those netlists use
#      (L and SL).
#   2. The cell's transistor netlist is the kit's schematic netlist (CDL) of
#      the flavour. The first stage of an input is the channel-connected
#      group of the transistors that the input gates; its output nodes are
#      the nodes of that group that gate another transistor or are a cell
#      output. A flop's D, SI, SE and CLK therefore end on the master's
#      first node (MH) or the clock and scan-enable inverters.
#   3. Every combination of the cell's other inputs is tried. A combination
#      counts where the stage output swings by at least half the supply over
#      the sweep and its transfer reaches a gain of 1 (for a flop's D that
#      is the transparent master, clock low).
#   4. ngspice sweeps the input from 0 to VDD in 1 mV steps (a DC sweep, or
#      where that stops a ramp of 1 mV per 0.1 ns), at the corner's supply and
#      temperature (read from the kit's Liberty of that corner) with the
#      BSIM-CMG models of the same corner.
#   5. VIL and VIH are the outermost unity-gain points of the transfer
#      (|dVout/dVin| = 1); NML = VIL and NMH = VDD - VIH, since a held
#      driver sits at the rail in DC. A pin's margin is the lowest over its
#      combinations and stage nodes, and a class's margin the lowest over
#      its cells and pins.
#   Clock pins use the same DC margin. A glitch narrower than the stage's
#   response moves the stage output less than a DC level of the same height,
#   so the DC margin is taken for a glitch of any width. No transient check of
#   a clock pin was run to confirm it.
#
# Exits 1 on a missing kit file, an ngspice failure, a missing or short
# result, a pin that no combination sensitises, or a corner whose Liberty
# files disagree on supply or temperature.
import argparse
import concurrent.futures
import gzip
import itertools
import os
import re
import subprocess
import sys

# Representative receivers by class: (cell, pins)
RECEIVERS = {
    "data": [
        ("SDFHx1", ["D"]), ("SDFHx2", ["D"]), ("SDFHx3", ["D"]), ("SDFHx4", ["D"]),
        ("DFFHQNx1", ["D"]), ("DFFHQNx2", ["D"]), ("DFFHQNx3", ["D"]),
    ],
    "scan_in": [
        ("SDFHx1", ["SI"]), ("SDFHx2", ["SI"]), ("SDFHx3", ["SI"]), ("SDFHx4", ["SI"]),
    ],
    "scan_enable": [
        ("SDFHx1", ["SE"]), ("SDFHx2", ["SE"]), ("SDFHx3", ["SE"]), ("SDFHx4", ["SE"]),
    ],
    "clock": [
        ("SDFHx1", ["CLK"]), ("SDFHx2", ["CLK"]), ("SDFHx3", ["CLK"]), ("SDFHx4", ["CLK"]),
        ("DFFHQNx1", ["CLK"]), ("DFFHQNx2", ["CLK"]), ("DFFHQNx3", ["CLK"]),
        ("ICGx1", ["CLK"]), ("ICGx4", ["CLK"]),
        ("BUFx4", ["A"]), ("BUFx8", ["A"]), ("BUFx12", ["A"]), ("BUFx12f", ["A"]),
        ("CKINVDCx16", ["A"]), ("CKINVDCx20", ["A"]),
    ],
    "icg_enable": [
        ("ICGx1", ["ENA", "SE"]), ("ICGx4", ["ENA", "SE"]),
    ],
    # Reset receivers: the gates that the released netlists' reset nets
    # drive. The reset synchronisers' DFFASRHQNx1 is not analysed: its
    # ramps stop in ngspice where the latch flips (time step too small at
    # 1, 2 and 5 fF of node shunt), so the glitch check gives its pins the
    # lowest margin of every class.
    "reset": [
        ("INVx1", ["A"]), ("BUFx2", ["A"]), ("BUFx4", ["A"]),
        ("AND2x2", ["A", "B"]), ("NOR2x1", ["A", "B"]), ("OR2x2", ["A", "B"]),
        ("AO21x1", ["A1", "A2", "B"]),
    ],
    # The combinational inputs most used. Gates of six inputs or more
    # (OA332x1, OA331x1) are left to their smaller relatives of the same
    # structure, since every combination of eight inputs makes a deck of
    # 18,000 transistors that runs for hours.
    "logic": [
        ("INVx1", ["A"]), ("INVx2", ["A"]), ("INVx3", ["A"]),
        ("BUFx2", ["A"]), ("BUFx3", ["A"]), ("BUFx4", ["A"]),
        ("HB3xp67", ["A"]), ("HB4xp67", ["A"]),
        ("AO32x1", ["A1", "A2", "A3", "B1", "B2"]),
        ("FAx1", ["A", "B", "CI"]),
        ("AO221x1", ["A1", "A2", "B1", "B2", "C"]),
        ("AO21x1", ["A1", "A2", "B"]),
        ("OR2x2", ["A", "B"]), ("NOR2x1", ["A", "B"]), ("NAND2x1", ["A", "B"]),
        ("AND2x2", ["A", "B"]), ("XOR2x2", ["A", "B"]), ("XNOR2x2", ["A", "B"]),
        ("OA22x2", ["A1", "A2", "B1", "B2"]), ("OA21x2", ["A1", "A2", "B"]),
        ("OAI22x1", ["A1", "A2", "B1", "B2"]),
    ],
}

FLAVOURS = ["L", "SL"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SUPPLIES = {"VDD", "VSS"}
STEP_V = 0.001
SETTLE_V = 0.05
STEP_NS = 0.1
SHUNTS_F = [1e-15, 2e-15, 5e-15]
SETTLE_NS = 2.0

# Liberty files that state each corner's supply and temperature
CORNER_LIBERTY = ["asap7sc7p5t_SEQ_LVT_{c}_nldm_220123.lib", "asap7sc7p5t_SEQ_SLVT_{c}_nldm_220123.lib",
                  "asap7sc7p5t_INVBUF_LVT_{c}_nldm_220122.lib.gz", "asap7sc7p5t_INVBUF_SLVT_{c}_nldm_220122.lib.gz"]


class MarginError(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit files
# -----------------------------------------------------------------------------
def kit_paths():
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(name):
            raise MarginError(f"{name} is not set")
    pdk = os.path.join(os.environ["PDK_ROOT"], "asap7")
    paths = {
        "cdl": {flavour: os.path.join(pdk, "netlist", f"asap7sc7p5t_28_{flavour}.cdl") for flavour in FLAVOURS},
        "models": {corner: os.path.join(pdk, "models", "ngspice", f"7nm_{corner}.pm") for corner in ("SS", "TT", "FF")},
        "osdi": os.path.join(pdk, "models", "osdi", "bsimcmg.osdi"),
        "liberty": os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM"),
    }
    needed = list(paths["cdl"].values()) + list(paths["models"].values()) + [paths["osdi"], paths["liberty"]]
    for path in needed:
        if not os.path.exists(path):
            raise MarginError(f"kit file missing: {path}")
    return paths


def corner_conditions(liberty_dir, corner):
    """Supply (V) and temperature (C) that the corner's Liberty files state."""
    found = set()
    for pattern in CORNER_LIBERTY:
        path = os.path.join(liberty_dir, pattern.format(c=corner))
        opener = gzip.open if path.endswith(".gz") else open
        if not os.path.exists(path):
            raise MarginError(f"Liberty missing: {path}")
        with opener(path, "rt") as handle:
            head = handle.read(20000)
        supply = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", head)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)\s*;", head)
        if not supply or not temperature:
            raise MarginError(f"{path}: no VDD voltage_map or nom_temperature")
        found.add((float(supply.group(1)), float(temperature.group(1))))
    if len(found) != 1:
        raise MarginError(f"corner {corner}: Liberty files disagree on supply and temperature: {sorted(found)}")
    return found.pop()


def read_cdl(path, wanted):
    """Subcircuits of the wanted cells: name -> (pins, [(name, d, g, s, b, model, nfin)])."""
    cells = {}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words or words[0].startswith("*"):
                continue
            key = words[0].upper()
            if key == ".SUBCKT":
                current = words[1] if words[1] in wanted else None
                if current:
                    cells[current] = (words[2:], [])
                continue
            if key == ".ENDS":
                current = None
                continue
            if current is None:
                continue
            if not key.startswith("M") or len(words) < 6:
                raise MarginError(f"{path}:{number}: device line not understood: {raw.strip()[:60]}")
            fins = re.search(r"\bnfin=(\d+)", raw)
            if not fins:
                raise MarginError(f"{path}:{number}: no nfin on {words[0]}")
            cells[current][1].append((words[0], words[1], words[2], words[3], words[4], words[5], int(fins.group(1))))
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise MarginError(f"{path}: cells not found: {', '.join(missing)}")
    return cells


# -----------------------------------------------------------------------------
# Stage analysis
# -----------------------------------------------------------------------------
def stage_nodes(pins, devices, pin):
    """Output nodes of the first stage(s) that 'pin' drives."""
    outputs = [name for name in pins if name in OUTPUT_PINS]
    gates = {device[2] for device in devices}
    seeds = [device for device in devices if device[2] == pin]
    if not seeds:
        raise MarginError(f"pin {pin} gates no transistor")
    found = set()
    for seed in seeds:
        group = {seed[1], seed[3]} - SUPPLIES
        grown = True
        while grown:
            grown = False
            for device in devices:
                ends = {device[1], device[3]} - SUPPLIES
                if ends & group and not ends <= group:
                    group |= ends
                    grown = True
        found |= {node for node in group if node in gates or node in outputs}
    if not found:
        raise MarginError(f"pin {pin}: its stage drives no gate and no output")
    return sorted(found)


def cases(pins, pin):
    """Every combination of the other inputs' levels: [{pin: 0 or 1}]."""
    others = [name for name in pins if name not in SUPPLIES and name not in OUTPUT_PINS and name != pin]
    return [dict(zip(others, levels)) for levels in itertools.product((0, 1), repeat=len(others))]


# -----------------------------------------------------------------------------
# Deck and run
# -----------------------------------------------------------------------------
def write_deck(path, cell, flavour, corner, supply, temperature, model_file, pins, devices, probes):
    """One deck: an instance of the cell per (pin, case); all inputs swept share 'vin'."""
    ramp_ns = supply / STEP_V * STEP_NS
    lines = [f"* {cell}_ASAP7_75t_{flavour} input transfer, corner {corner}",
             f".include {model_file}",
             f".temp {temperature:g}",
             f"vdd vdd 0 {supply:g}",
             f"vin in 0 dc 0 pwl(0 0 {SETTLE_NS:g}n 0 {SETTLE_NS + ramp_ns:g}n {supply:g})",
             "OPTIONS"]
    for index, (pin, levels, nodes) in enumerate(probes):
        def node(name):
            if name == "VDD":
                return "vdd"
            if name == "VSS":
                return "0"
            if name == pin:
                return "in"
            if name in levels:
                return "vdd" if levels[name] else "0"
            return f"i{index}_{name}"
        for name, drain, gate, source, bulk, model, fins in devices:
            lines.append(f"N{index}_{name} {node(drain)} {node(gate)} {node(source)} {node(bulk)} {model} l=20n nfin={fins}")
    vectors = " ".join(f"v(i{index}_{stage})" for index, (_, _, nodes) in enumerate(probes) for stage in nodes)
    lines += [".control",
              "set wr_singlescale",
              "set wr_vecnames",
              "ANALYSIS",
              f"wrdata {os.path.basename(path)[:-3]}.dat v(in) {vectors}",
              "quit",
              ".endc",
              ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def attempts(supply):
    """Analyses tried in order until one completes: (command lines, options)."""
    ramp_ns = supply / STEP_V * STEP_NS
    # A DC sweep from 50 mV below ground, whose first points are dropped:
    # they can sit on a wrong solution for a few mV (seen on
    # BUFx3_ASAP7_75t_SL at TT).
    sweep = [f"dc vin {-SETTLE_V:g} {supply:g} {STEP_V:g}"]
    # A ramp of 1 mV per 0.1 ns stands for the DC sweep where that stops:
    # the stages settle in picoseconds, and a transient gets past a latch
    # that flips on the way (a flop's clock pin), where a DC sweep stops
    # (seen on DFFASRHQNx1_ASAP7_75t_SL at TT). The first SETTLE_NS hold
    # the input at 0 V.
    ramp = [f"tran {STEP_NS:g}n {SETTLE_NS + ramp_ns:g}n", "linearize"]
    # Where the sweep fails, a larger gmin (1e-10 S, 77 pA at the highest
    # supply) is tried first, on the sweep and on the ramp: a DC sweep and
    # a ramp with node capacitances both gave nodes at 1e31 V on
    # AO32x1_ASAP7_75t_L at FF, which gmin alone mended. Then the ramp gets
    # a shunt of 1 Tohm and a capacitance on every node, which lets a latch
    # flip without the time step collapsing (seen on DFFHQNx1_ASAP7_75t_L
    # at TT), raised from 1 fF to 5 fF. 5 fF draws 50 nA on this ramp, far
    # below the stage currents at unity gain.
    return ([(sweep, ""), (sweep, ".options gmin=1e-10"), (ramp, ".options gmin=1e-10")]
            + [(ramp, f".options rshunt=1e12 cshunt={shunt:g}") for shunt in SHUNTS_F])


def within_rails(path, supply):
    """False where a result lies outside the supply: ngspice can end a DC
    sweep without an error on a matrix that it could not solve (nodes at
    1e34 V, seen on AO21x1_ASAP7_75t_L at TT)."""
    if not os.path.exists(path):
        return False
    with open(path) as handle:
        handle.readline()
        for raw in handle:
            for word in raw.split()[1:]:
                try:
                    value = float(word)
                except ValueError:
                    return False
                if value < -SETTLE_V - 0.05 or value > supply + 0.05:
                    return False
    return True


def settled(path, columns, supply):
    """False where a transfer that swings ends away from both rails, which
    ngspice gave at SS on a DC sweep that it could not solve (AO221x1_SL)."""
    try:
        sweep, outputs = read_data(path, columns, int(round(supply / STEP_V)) + 1)
    except MarginError:
        return False
    for output in outputs:
        if abs(output[-1] - output[0]) < 0.5 * supply:
            continue
        for end in (output[0], output[-1]):
            if min(end, supply - end) > 0.1 * supply:
                return False
    return True


def run_deck(work, deck, supply, columns):
    """Runs a deck by the first analysis that completes its sweep."""
    log = deck[:-3] + ".log"
    with open(deck) as handle:
        template = handle.read()
    # One thread a deck: the pool runs --jobs decks side by side
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    for analysis, options in attempts(supply):
        with open(deck, "w") as handle:
            handle.write(template.replace("OPTIONS", options).replace("ANALYSIS", "\n".join(analysis)))
        with open(log, "w") as handle:
            result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=work, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        if result.returncode != 0:
            raise MarginError(f"ngspice exit {result.returncode} on {deck}; see {log}")
        with open(log) as handle:
            text = handle.read()
        if "aborted" not in text and "Timestep too small" not in text and within_rails(deck[:-3] + ".dat", supply) \
                and settled(deck[:-3] + ".dat", columns, supply):
            return deck[:-3] + ".dat"
    raise MarginError(f"ngspice stopped every sweep and ramp of {deck}; see {log}")


def read_data(path, columns, points):
    """The ramp table: input values and one list per probed node."""
    if not os.path.exists(path):
        raise MarginError(f"no ngspice result {path}")
    with open(path) as handle:
        header = handle.readline().split()
        rows = []
        for number, raw in enumerate(handle, 2):
            words = raw.split()
            if len(words) != columns + 2:
                raise MarginError(f"{path}:{number}: {len(words)} columns, {columns + 2} expected")
            try:
                rows.append([float(word) for word in words])
            except ValueError:
                raise MarginError(f"{path}:{number}: unparsed line")
    if len(header) != columns + 2:
        raise MarginError(f"{path}: header has {len(header)} names, {columns + 2} expected")
    # A ramp keeps its points after the settling time, a sweep its points
    # from 0 V
    if header[0] == "time":
        rows = [row for row in rows if row[0] >= SETTLE_NS * 1e-9]
    else:
        rows = [row for row in rows if row[1] > -0.5 * STEP_V]
    if len(rows) < points:
        raise MarginError(f"{path}: {len(rows)} ramp points, {points} expected")
    sweep = [row[1] for row in rows]
    if any(later < earlier for earlier, later in zip(sweep, sweep[1:])) or sweep[-1] < sweep[0] + (points - 1.5) * STEP_V:
        raise MarginError(f"{path}: the input ramp is not whole")
    return sweep, [[row[column] for row in rows] for column in range(2, columns + 2)]


def unity_points(sweep, output, supply):
    """(VIL, VIH) of one transfer, or None where it is not sensitised."""
    swing = output[-1] - output[0]
    if abs(swing) < 0.5 * supply:
        return None
    sign = -1.0 if swing < 0 else 1.0
    for end in (output[0], output[-1]):
        if min(end, supply - end) > 0.1 * supply:
            raise MarginError(f"a sensitised transfer ends at {end:.3f} V, away from both rails")
    slopes = []
    for index in range(len(sweep) - 1):
        slope = sign * (output[index + 1] - output[index]) / (sweep[index + 1] - sweep[index])
        slopes.append(((sweep[index] + sweep[index + 1]) / 2.0, slope))
    steep = [index for index, (_, slope) in enumerate(slopes) if slope >= 1.0]
    if not steep:
        return None
    return crossing(slopes, steep[0], -1), crossing(slopes, steep[-1], +1)


def crossing(slopes, index, direction):
    """Input where the gain passes 1 next to slopes[index], linearly interpolated."""
    neighbour = index + direction
    if neighbour < 0 or neighbour >= len(slopes):
        return slopes[index][0]
    (x0, s0), (x1, s1) = slopes[neighbour], slopes[index]
    if s1 == s0:
        return x1
    return x0 + (1.0 - s0) * (x1 - x0) / (s1 - s0)


def analyse(job):
    """Runs one (corner, cell, pin, combination) deck and returns its unity-gain points."""
    work, corner, supply, temperature, model_file, flavour, cell, pins, devices, probe, number = job
    full = f"{cell}_ASAP7_75t_{flavour}"
    pin, levels, nodes = probe
    # One instance a deck, so that a deck that ngspice cannot finish names
    # its own pin and combination
    deck = os.path.join(work, f"{corner}_{cell}_{flavour}_{pin}_{number}.sp")
    write_deck(deck, cell, flavour, corner, supply, temperature, model_file, pins, devices, [probe])
    try:
        data = run_deck(work, deck, supply, len(nodes))
    except MarginError as error:
        raise MarginError(f"{full} {pin} at {corner}, inputs {levels}: {error}")
    points = int(round(supply / STEP_V)) + 1
    sweep, outputs = read_data(data, len(nodes), points)
    found = []
    for stage, output in zip(nodes, outputs):
        try:
            unity = unity_points(sweep, output, supply)
        except MarginError as error:
            raise MarginError(f"{full} {pin} at {corner}, node {stage}, inputs {levels}: {error}")
        if unity is not None:
            found.append(unity)
    return corner, full, pin, supply, found


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def write_table(path, paths, conditions, rows):
    pdk = os.environ["PDK_ROOT"]
    flow = os.environ["FLOW_HOME"]
    def short(text):
        return text.replace(pdk, "$PDK_ROOT").replace(flow, "$FLOW_HOME")
    header = [
        "# Generated by scripts/xtalk/margin.py; do not edit by hand.",
        "# Rerun: python3 scripts/xtalk/margin.py --out scripts/xtalk/margins.tsv",
        "# Method: DC transfer of each input to its first stage's output nodes, every combination of the",
        "#   other inputs; NML = VIL and NMH = VDD - VIH at the outermost unity-gain points; 1 mV steps",
        "#   of a DC sweep, or of a ramp of 1 mV per 0.1 ns where ngspice cannot finish the sweep.",
        "#   A pin's margin is the lowest over combinations and stage nodes; class_min rows are the",
        "#   lowest over the class's cells and pins at the corner. Clock pins take the same DC margin,",
        "#   on the argument that a narrower glitch moves a stage less; no transient check was run.",
        "# Not analysed: DFFASRHQNx1 (ngspice stops where its latch flips), OA332x1 and OA331x1 (left to",
        "#   their smaller relatives of the same structure).",
        "# Cells: " + ", ".join(short(paths["cdl"][flavour]) for flavour in FLAVOURS),
        "# Models: " + short(paths["osdi"]) + " with " + ", ".join(short(paths["models"][c]) for c in conditions),
        "# Corners (VDD, temperature from the Liberty files "
        + ", ".join(short(os.path.join(paths["liberty"], pattern.format(c="<corner>"))) for pattern in CORNER_LIBERTY[:1]) + "):",
    ]
    for corner, (supply, temperature) in conditions.items():
        header.append(f"#   {corner}: {supply * 1000:.0f} mV, {temperature:g} C")
    with open(path, "w") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write("corner\tclass\tcell\tpin\tnml_mv\tnmh_mv\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", default="build/xtalk/margin")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        paths = kit_paths()
        os.makedirs(args.work, exist_ok=True)
        work = os.path.abspath(args.work)
        with open(os.path.join(work, ".spiceinit"), "w") as handle:
            handle.write(f"osdi {paths['osdi']}\n")

        # Cells and pins by flavour
        wanted = {}
        for receivers in RECEIVERS.values():
            for cell, pins in receivers:
                wanted.setdefault(cell, set()).update(pins)
        netlists = {flavour: read_cdl(paths["cdl"][flavour], {f"{cell}_ASAP7_75t_{flavour}" for cell in wanted})
                    for flavour in FLAVOURS}

        corners = args.corners.split(",")
        conditions = {corner: corner_conditions(paths["liberty"], corner) for corner in corners}
        jobs = []
        for corner in corners:
            supply, temperature = conditions[corner]
            for flavour in FLAVOURS:
                for cell in sorted(wanted):
                    pins, devices = netlists[flavour][f"{cell}_ASAP7_75t_{flavour}"]
                    for pin in sorted(wanted[cell]):
                        nodes = stage_nodes(pins, devices, pin)
                        for number, levels in enumerate(cases(pins, pin)):
                            jobs.append((work, corner, supply, temperature, paths["models"][corner], flavour, cell,
                                         pins, devices, (pin, levels, nodes), number))

        # Each pin's lowest margins over its combinations and stage nodes
        margins = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for corner, full, pin, supply, found in pool.map(analyse, jobs):
                for vil, vih in found:
                    best = margins.setdefault((corner, full, pin), [vil, supply - vih])
                    best[0] = min(best[0], vil)
                    best[1] = min(best[1], supply - vih)
        for corner in corners:
            for flavour in FLAVOURS:
                for cell in wanted:
                    for pin in wanted[cell]:
                        if (corner, f"{cell}_ASAP7_75t_{flavour}", pin) not in margins:
                            raise MarginError(f"{cell}_ASAP7_75t_{flavour} {pin} at {corner}: "
                                              "no combination of the other inputs sensitises it")
    except (MarginError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL margin.py: {error}")
        return 1

    # Rows by corner and class, then the class minimum
    rows = []
    for corner in corners:
        for receiver_class, receivers in RECEIVERS.items():
            lowest = None
            for cell, pins in receivers:
                for flavour in FLAVOURS:
                    full = f"{cell}_ASAP7_75t_{flavour}"
                    for pin in pins:
                        nml, nmh = margins[(corner, full, pin)]
                        rows.append([corner, receiver_class, full, pin, f"{nml * 1000:.1f}", f"{nmh * 1000:.1f}"])
                        lowest = (nml, nmh) if lowest is None else (min(lowest[0], nml), min(lowest[1], nmh))
            rows.append([corner, receiver_class, "class_min", "-", f"{lowest[0] * 1000:.1f}", f"{lowest[1] * 1000:.1f}"])
    write_table(args.out, paths, conditions, rows)
    for row in rows:
        if row[2] == "class_min":
            print(f"{row[0]} {row[1]:12s} NML {row[4]:>6s} mV  NMH {row[5]:>6s} mV")
    print(f"PASS margin.py: {len(rows)} rows in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
