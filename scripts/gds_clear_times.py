#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_clear_times.py : rewrite a GDS without its time stamps
# -----------------------------------------------------------------------------
# The merge stamps the library and every cell with the time of writing, so
# two builds of one layout differ in bytes. Sign-off judges a partition's
# GDS by its content hash, so the stamps are cleared and a rebuild of an
# unchanged layout gives the same file.
# Usage: gds_clear_times.py STAMPED.gds OUT.gds
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_clear_times.py STAMPED.gds OUT.gds")
    source, target = sys.argv[1:3]

    layout = db.Layout()
    layout.read(source)
    if layout.cells() == 0:
        sys.exit(f"gds_clear_times: {source} holds no cell")

    # Same library name and units as the merge wrote them
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = layout.meta_info_value("libname") or "LIB"
    layout.write(target, options)
    print(f"gds_clear_times: {target}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
