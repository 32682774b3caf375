#!/usr/bin/env python3
# ============================================================================
# spare_flops.py : spare flip-flops of a netlist, off the chains
# ============================================================================
"""List the spare flip-flops (spare_*sdfh*) of a flat gate netlist and check
that each is tied off, with SI, SE, D and CLK on a spare_*_lo net and QN
driving nothing.

A metal-only change makes new registers from spare flip-flops. Those named
in a used list must instead be wired in, with SI, SE, CLK and D on no tie
net and QN driving a net. The list holds one name a line, or it is the edit
list of the change, whose lines 'register<TAB>NAME' count. Without --used,
the file eco_edits.tsv beside the netlist is read when there is one.

Exits 1 when a spare flip-flop is not tied off or a used one is not wired
in, when the netlist holds none, or when a statement or the list cannot be
read.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

from check_vt import DECLARATIONS, ReadError, blank_comments, statements

SPARE_FLOP = "spare_*sdfh*"
TIE_LOW = re.compile(r"^spare_\w+_lo$")
TIE_NET = re.compile(r"^spare_\w+_(lo|hi)$")
TIED_PINS = ("SI", "SE", "D", "CLK")
EDIT_LIST = "eco_edits.tsv"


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


def used_names(path):
    """Names of a used list: edit list lines 'register<TAB>NAME', or one name a line."""
    names = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            if "\t" in line:
                fields = line.split("\t")
                if fields[0] == "register" and len(fields) > 1:
                    names.append(fields[1])
            else:
                names.append(line.strip())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat gate netlist (.v)")
    parser.add_argument("--list", required=True, help="file for the names of the spare flip-flops")
    parser.add_argument("--used", help=f"spare flip-flops in use (default: {EDIT_LIST} beside the netlist)")
    args = parser.parse_args()

    used_list = args.used
    if used_list is None and (Path(args.netlist).parent / EDIT_LIST).is_file():
        used_list = str(Path(args.netlist).parent / EDIT_LIST)
    used = []
    if used_list:
        try:
            used = used_names(used_list)
        except OSError as error:
            print(f"scan_check: FAIL: {error.strerror}: {used_list}")
            return 1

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
    problems = []
    if used_list:
        print(f"scan_check: {len(spares) - len(set(used) & set(spares))} spare flip-flops off the chains, "
              f"{len(used)} in use as listed in {used_list}: {', '.join(used) or 'none'} (names in {args.list})")
    else:
        print(f"scan_check: {len(spares)} spare flip-flops off the chains (names in {args.list})")

    # Flip-flops in use
    for name in used:
        if name not in spares:
            problems.append(f"{name} is listed as used but is no spare flip-flop of {args.netlist}")
            continue
        pins = spares[name]
        for pin in TIED_PINS:
            net = "".join(pins.get(pin, []))
            if not net or TIE_NET.match(net):
                problems.append(f"{name}/{pin} is on {net or 'no net'}, but the flip-flop is listed as used")
        net = pins.get("QN", [])
        if not net or (len(net) == 1 and uses[net[0]] < 2):
            problems.append(f"{name}/QN drives nothing, but the flip-flop is listed as used")

    for name, pins in sorted(spares.items()):
        if name in used:
            continue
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
        wired = " or not wired in" if used_list else ""
        print(f"scan_check: FAIL: spare flip-flop pins not tied off{wired}: {len(problems)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
