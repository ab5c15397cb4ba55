# -----------------------------------------------------------------------------
# remove_port.py : turn a top output port into an inner wire
# -----------------------------------------------------------------------------
"""Usage: python3 remove_port.py NETLIST TOP PORT

eqcheck compares outputs that both designs have. Scan outputs exist only in
the netlist after stitching, so they leave a copy of it as they leave the
reference (gatesyn ref --remove-port). The net stays as a wire.
"""

import re
import sys


def main():
    path, top, port = sys.argv[1:4]
    with open(path) as handle:
        text = handle.read()

    # Module header of the top
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_port.py: no module {top} in {path}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"remove_port.py: {top} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    # Declaration becomes a wire
    declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: match.group(1) + "wire " + match.group(2) + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_port.py: no output declaration of {port} in {path}")

    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
