#!/usr/bin/env python3
# ============================================================================
# spare_flops.py : spare flip-flops of a netlist, off the chains
# ============================================================================
"""List the spare flip-flops (spare_*sdfh*) of a flat gate netlist and check
that each is tied off, with SI, SE, D and CLK on a spare_*_lo net and QN
driving nothing.

Exits 1 when a spare flip-flop is not tied off, when the netlist holds none,
or when a statement cannot be read.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter

from check_vt import DECLARATIONS, ReadError, blank_comments, statements

SPARE_FLOP = "spare_*sdfh*"
TIE_LOW = re.compile(r"^spare_\w+_lo$")
TIED_PINS = ("SI", "SE", "D", "CLK")


def connections(words):
    """Words of the net of each pin of an instance with named connections."""
    pins = {}
    index = 3
    while index < len(words) - 1:
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or index + 2 >= len(words) or words[index + 2] != "(":
            raise ReadError(f"instance {words[1]}: cannot read its connections")
        if ")" not in words[index + 3 :]:
            raise ReadError(f"instance {words[1]}: connection .{words[index + 1]} is not closed")
        end = words.index(")", index + 3)
        pins[words[index + 1]] = words[index + 3 : end]
        index = end + 1
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat gate netlist (.v)")
    parser.add_argument("--list", required=True, help="file for the names of the spare flip-flops")
    args = parser.parse_args()

    # Every name used outside declarations, so that a QN net with a load
    # shows up more than once
    spares = {}
    uses = Counter()
    try:
        with open(args.netlist, encoding="utf-8", errors="replace") as handle:
            text = blank_comments(handle.read())
        for _, tokens in statements(text):
            words = [token for _, token in tokens]
            if not words or words[0] in DECLARATIONS:
                continue
            uses.update(token for kind, token in tokens if kind in ("name", "escaped"))
            if len(words) >= 4 and words[2] == "(" and fnmatch.fnmatchcase(words[1], SPARE_FLOP):
                spares[words[1]] = connections(words)
    except OSError as error:
        print(f"scan_check: FAIL: {error.strerror}: {args.netlist}")
        return 1
    except ReadError as error:
        print(f"scan_check: FAIL: {args.netlist}: {error}")
        return 1

    if not spares:
        print(f"scan_check: FAIL: no spare flip-flop ({SPARE_FLOP}) in {args.netlist}, "
              "and the layout always has them")
        return 1

    with open(args.list, "w", encoding="utf-8") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(spares)))
    print(f"scan_check: {len(spares)} spare flip-flops off the chains (names in {args.list})")

    problems = []
    for name, pins in sorted(spares.items()):
        for pin in TIED_PINS:
            net = "".join(pins.get(pin, []))
            if not TIE_LOW.match(net):
                problems.append(f"{name}/{pin} is on {net or 'no net'}, not a spare_*_lo net")

        # A bus bit or a concatenation counts as a load, to be safe
        net = pins.get("QN", [])
        if net and (len(net) > 1 or uses[net[0]] > 1):
            problems.append(f"{name}/QN is on {''.join(net)}, which is named {uses[net[0]] - 1} more times")
    for problem in problems[:10]:
        print(f"scan_check: FAIL: {problem}")
    if problems:
        print(f"scan_check: FAIL: spare flip-flop pins not tied off: {len(problems)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
