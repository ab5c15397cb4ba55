#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_cells.py : cell count and SLVT share of a placed level
# -----------------------------------------------------------------------------
# Usage: check_cells.py DEF ESTIMATE [SLVT_LIMIT_PCT]
# Counts the logic cells of a DEF (fill, decap and tap cells left out, as
# sign-off counts placed cells), prints the count against the estimate and
# the share of SLVT cells, and exits 1 when the share passes the limit
# (28% by the requirements) or when the DEF holds no cells.
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL\w*)_ASAP7_75t_")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def placed_masters(path):
    """The master of each component between COMPONENTS and END COMPONENTS."""
    masters = []
    inside = False
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
                continue
            if inside and words[0] == "-" and len(words) > 2:
                masters.append(words[2])
    return masters


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__ or "usage: check_cells.py DEF ESTIMATE [SLVT_LIMIT_PCT]")
        return 2
    path = sys.argv[1]
    estimate = int(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 28.0

    # Logic cells only; macros and blocks have no kit flavour
    masters = placed_masters(path)
    kit_cells = [name for name in masters if FLAVOUR.search(name)]
    logic = [name for name in kit_cells if not PHYSICAL.match(name)]
    macros = len(masters) - len(kit_cells)
    if not logic:
        print(f"FAIL cells: no logic cells in {path}")
        return 1

    slvt = sum(name.endswith("_SL") for name in logic)
    share = 100.0 * slvt / len(logic)
    print(f"cells        {len(logic)} logic cells, {macros} macros or blocks")
    print(f"estimate     {estimate} cells; count is {100.0 * len(logic) / estimate:.1f}% of it")
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} slvt    {slvt} SLVT cells, {share:.2f}% of logic cells (limit {limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
