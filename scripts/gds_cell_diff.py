# -----------------------------------------------------------------------------
# gds_cell_diff.py : cells that differ between two GDS files
# -----------------------------------------------------------------------------
# Usage: python3 scripts/gds_cell_diff.py OLD.gds NEW.gds [CELL...]
# Compares each cell's own shapes and instances by name. Exits 1 when a
# cell not named on the command line differs, or when a cell exists in
# one file only and is placed outside the named cells.
import sys

import klayout.db as db


def cell_signature(layout, cell):
    shapes = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for shape in cell.shapes(layer_index).each():
            shapes.append(f"{info.layer}/{info.datatype} {shape}")
    instances = []
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        instances.append(f"{name} {instance.cplx_trans}")
    return sorted(shapes), sorted(instances)


def cells_of(path):
    layout = db.Layout()
    layout.read(path)
    signatures = {}
    parents = {}
    for cell in layout.each_cell():
        signatures[cell.name] = cell_signature(layout, cell)
        parents[cell.name] = {layout.cell(index).name for index in cell.each_parent_cell()}
    return signatures, parents


def main():
    if len(sys.argv) < 3:
        print("usage: gds_cell_diff.py OLD.gds NEW.gds [CELL...]")
        return 1
    old, old_parents = cells_of(sys.argv[1])
    new, new_parents = cells_of(sys.argv[2])
    allowed = set(sys.argv[3:])
    failed = False

    # A cell new in one file passes only where the named cells alone place it
    for name in sorted(set(old) ^ set(new)):
        parents = old_parents.get(name, set()) | new_parents.get(name, set())
        if parents and parents <= allowed:
            print(f"expected cell {name} is in one file only, placed in {' '.join(sorted(parents))}")
        else:
            print(f"FAIL cell {name} is in one file only")
            failed = True

    differing = [name for name in sorted(set(old) & set(new)) if old[name] != new[name]]
    for name in differing:
        verdict = "expected" if name in allowed else "FAIL"
        print(f"{verdict} cell {name} differs")
        if name not in allowed:
            failed = True

    print(f"cells compared {len(set(old) & set(new))}, differing {len(differing)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
