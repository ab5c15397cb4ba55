#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# signoff_excerpt.py : one sign-off run's verdict and figure lines from a log
# -----------------------------------------------------------------------------
# Usage: signoff_excerpt.py LOG NAME HEADER
# Prints HEADER as a comment, then the lines of the whole sign-off run of
# NAME in LOG (a release run's make log) from its 'signoff ...: NAME' line
# to its verdict line, without the 'note:' lines. Exits 1 if the run or its
# verdict is not in the log, so that no excerpt is written from nothing.
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: signoff_excerpt.py LOG NAME HEADER", file=sys.stderr)
        return 2
    path, name, header = sys.argv[1:]
    lines = open(path, errors="replace").read().splitlines()
    start = None
    for index, line in enumerate(lines):
        if line.startswith("signoff ") and f": {name} (" in line:
            start = index
    if start is None:
        print(f"signoff_excerpt: no run of {name} in {path}", file=sys.stderr)
        return 1
    out = [f"# {header}"]
    for line in lines[start:]:
        if line.strip().startswith("note:"):
            continue
        out.append(line)
        if line.startswith("SIGNOFF "):
            print("\n".join(out))
            return 0
    print(f"signoff_excerpt: the run of {name} in {path} has no verdict", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
