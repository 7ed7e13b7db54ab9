#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py  Turn top-level netlist ports into inner wires
# ----------------------------------------------------------------------------
"""Usage: drop_ports.py NETLIST OUTPUT TOP PORT..

Writes a copy of a flat structural netlist in which the named ports of the
top module are plain wires, so that an equivalence check can leave them out.
"""

import re
import sys


def main(source, target, top, *ports):
    text = open(source).read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {top} in {source}")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declarations
    for port in ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, found = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", text, count=1)
        if not found:
            sys.exit(f"drop_ports.py: no declaration of {port} in {source}")

    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
