#!/usr/bin/env python3
# ============================================================================
# remove_port.py : Copy of a flat netlist without some outputs
# ============================================================================
"""Write a copy of a flat netlist whose top no longer has the named outputs.

Usage: remove_port.py NETLIST OUTPUT PORT [PORT ...]

Each named port leaves the header of the module, and its output declaration
becomes a wire, so the cells that drove it stay as they are. The copy of a
netlist that lacks a named port, or names it twice, is refused.
"""

import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.stderr.write(__doc__)
        return 2
    source, target, ports = argv[1], argv[2], argv[3:]

    with open(source) as handle:
        text = handle.read()

    # Module header
    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.stderr.write(f"remove_port: no module header in {source}\n")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if names.count(port) != 1:
            sys.stderr.write(f"remove_port: {port} is not a port of {source}\n")
            return 1
        names.remove(port)
    new_header = "(" + ",\n    ".join(names) + ");"
    text = text[:header.start(1) - 1] + new_header + text[header.end():]

    # Output declarations
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text)
        if count != 1:
            sys.stderr.write(f"remove_port: {count} output declarations of {port} in {source}\n")
            return 1

    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
