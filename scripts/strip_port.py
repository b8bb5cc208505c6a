#!/usr/bin/env python3
# ==================================================================
# strip_port.py : turn output ports of a flat netlist into wires
# ==================================================================
"""Usage: strip_port.py NETLIST OUT PORT [PORT ...]"""

import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, target, ports = argv[1], argv[2], argv[3:]
    text = open(source).read()

    # Module header
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{source}: no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declarations
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"{source}: {count} declarations of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv)
