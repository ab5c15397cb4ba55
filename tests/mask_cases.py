# -----------------------------------------------------------------------------
# mask_cases.py : wrong and right copies of a top GDS for the mask check
# -----------------------------------------------------------------------------
# Usage: mask_cases.py REFERENCE.gds TOP OUT_DIR
# Writes one copy per case into OUT_DIR, each with one change to the top
# cell or a child cell, and OUT_DIR/cases.txt with a line per case (name,
# file, what changed). The net of the added M5 shape is written to
# OUT_DIR/m5_net.txt, for the case that names it as an extra layer.
import os
import sys

import klayout.db as db

SITE_UM = 0.054
LOGIC_SKIP = ("VIA", "FILLER", "DECAP", "TAPCELL", "TIE")
SRAM_CELL = "fakeregfile_128x64"


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"mask_cases: {path} holds no cell {top_name}")
    return layout, top


def save(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)


def first_logic_instance(layout, top):
    """The first placed standard cell that is neither a via, fill, tap nor tie."""
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith(LOGIC_SKIP) and name.endswith(("_L", "_SL")):
            return instance, name
    sys.exit("mask_cases: no standard cell instance in the top cell")


def first_net_shape(layout, top, layer, datatype):
    """A shape with a net name on a layer, to give new shapes a real net."""
    for shape in top.shapes(layout.layer(layer, datatype)).each():
        if shape.property(1) is not None:
            return shape
    sys.exit(f"mask_cases: no shape with a net on {layer}/{datatype}")


def add_box(layout, top, layer, datatype, box, net):
    shape = top.shapes(layout.layer(layer, datatype)).insert(box)
    if net is not None:
        shape.set_property(1, net)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mask_cases.py REFERENCE.gds TOP OUT_DIR")
    reference, top_name, out_dir = sys.argv[1:4]
    os.makedirs(out_dir, exist_ok=True)
    cases = []

    # One standard cell moved east by one site
    layout, top = load(reference, top_name)
    instance, name = first_logic_instance(layout, top)
    step = round(SITE_UM / layout.dbu)
    old_trans = instance.trans
    instance.transform(db.Trans(db.Vector(step, 0)))
    save(layout, f"{out_dir}/moved.gds")
    cases.append(f"moved {out_dir}/moved.gds {name} at {old_trans} moved by {step} dbu in x")

    # One shape added on M5 (50/0), on the net of an M4 wire next to it
    layout, top = load(reference, top_name)
    wire = first_net_shape(layout, top, 40, 0)
    net = str(wire.property(1))
    centre = wire.bbox().center()
    add_box(layout, top, 50, 0, db.Box(centre.x - 100, centre.y - 100, centre.x + 100, centre.y + 100), net)
    save(layout, f"{out_dir}/m5.gds")
    with open(f"{out_dir}/m5_net.txt", "w") as handle:
        handle.write(net + "\n")
    cases.append(f"m5 {out_dir}/m5.gds one M5 box on net {net} at {centre}")

    # One shape added on M2 (20/0), on the same net
    layout, top = load(reference, top_name)
    add_box(layout, top, 20, 0, db.Box(centre.x - 100, centre.y - 18, centre.x + 100, centre.y + 18), net)
    save(layout, f"{out_dir}/m2.gds")
    cases.append(f"m2 {out_dir}/m2.gds one M2 box on net {net} at {centre}")

    # One M1-M2 via placed in the top, as a metal-only route adds them
    layout, top = load(reference, top_name)
    via = layout.cell("VIA_VIA12")
    if via is None:
        sys.exit("mask_cases: no cell VIA_VIA12")
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(centre.x, centre.y))))
    save(layout, f"{out_dir}/via.gds")
    cases.append(f"via {out_dir}/via.gds one VIA_VIA12 instance at {centre}")

    # One M1 shape added inside a standard cell, an allowed layer in a child cell
    layout, top = load(reference, top_name)
    child = layout.cell(name)
    child.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 72, 72))
    save(layout, f"{out_dir}/child.gds")
    cases.append(f"child {out_dir}/child.gds one M1 box inside {name}")

    # One SRAM moved east by one site; its cell holds no layout
    layout, top = load(reference, top_name)
    sram = next((instance for instance in top.each_inst()
                 if layout.cell(instance.cell_index).name == SRAM_CELL), None)
    if sram is None:
        sys.exit(f"mask_cases: no {SRAM_CELL} instance in the top cell")
    old_trans = sram.trans
    sram.transform(db.Trans(db.Vector(step, 0)))
    save(layout, f"{out_dir}/sram.gds")
    cases.append(f"sram {out_dir}/sram.gds {SRAM_CELL} at {old_trans} moved by {step} dbu in x")

    # One shape on a layer named neither in the layer map nor in the kit
    layout, top = load(reference, top_name)
    add_box(layout, top, 123, 0, db.Box(centre.x - 100, centre.y - 100, centre.x + 100, centre.y + 100), None)
    save(layout, f"{out_dir}/unknown.gds")
    cases.append(f"unknown {out_dir}/unknown.gds one box on 123/0")

    # The first megabyte of the reference, which cannot be read
    with open(reference, "rb") as source, open(f"{out_dir}/truncated.gds", "wb") as target:
        target.write(source.read(1 << 20))
    cases.append(f"truncated {out_dir}/truncated.gds first 1 MiB of the reference")

    with open(f"{out_dir}/cases.txt", "w") as handle:
        handle.write("\n".join(cases) + "\n")
    print("\n".join(cases))


if __name__ == "__main__":
    main()
