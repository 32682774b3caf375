#!/usr/bin/env python3
# ============================================================================
# eco_cut.py : Netlist copy without one register and some outputs
# ============================================================================
"""Copy a flat gate netlist with one scan flip-flop and some output bits cut
off, for a proof that leaves them out.

Usage: eco_cut.py NETLIST OUTPUT --register NAME [--unread] [--output-bit BIT ...]

The register instance leaves the copy. Every load of its QN net reads the new
input port eco_cut_qn instead, so the proof holds whatever the register
holds. The port is added when QN drives nothing too, so that two copies have
the same ports, and --unread requires it of the netlist that has not wired
the register yet. Each named output bit (ahb_rdata[3]) is driven by a tie-low
cell, and its former driver goes on to a wire of its own.
"""

import argparse
import re
import sys

QN_PORT = "eco_cut_qn"
TIE_CELL = "TIELOx1_ASAP7_75t_L"
FLOP_CELL = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def instance_pattern(name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
    return re.compile(r"^ *(\w+) +" + re.escape(escaped) + r" *\((.*?)\);\n", re.M | re.S)


def connection(net):
    return re.compile(r"\(\s*" + re.escape(net.rstrip()) + r"\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="instance name of the scan flip-flop")
    parser.add_argument("--unread", action="store_true", help="the register's QN must drive nothing")
    parser.add_argument("--output-bit", dest="bits", action="append", default=[],
                        help="output port bit to tie low, as name[index]")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    if not header or end < 0 or text.count("endmodule") != 1:
        print(f"eco_cut: {args.netlist} is not one flat module")
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]
    if QN_PORT in ports:
        print(f"eco_cut: {args.netlist} already has a port {QN_PORT}")
        return 1
    wires = []
    ties = []

    # Register
    matches = list(instance_pattern(args.register).finditer(text))
    if len(matches) != 1:
        print(f"eco_cut: {len(matches)} instances named {args.register} in {args.netlist}")
        return 1
    match = matches[0]
    if not FLOP_CELL.match(match.group(1)):
        print(f"eco_cut: {args.register} is a {match.group(1)}, not a scan flip-flop")
        return 1
    pins = dict(PIN.findall(match.group(2)))
    print(f"eco_cut: {args.register} ({match.group(1)}) removed, "
          + ", ".join(f"{pin} on {net.rstrip()}" for pin, net in sorted(pins.items())))
    text = text[:match.start()] + text[match.end():]

    qn = pins.get("QN")
    if qn:
        text, loads = connection(qn).subn(f"({QN_PORT})", text)
        text, declared = re.subn(r"^ *wire +" + re.escape(qn.rstrip()) + r" *;\n", "", text, flags=re.M)
        if declared != 1:
            print(f"eco_cut: QN net {qn.rstrip()} is declared {declared} times as a wire")
            return 1
        print(f"eco_cut: its {loads} loads of {qn.rstrip()} read input {QN_PORT}")
    else:
        print(f"eco_cut: its QN drives nothing, input {QN_PORT} is read by no cell")
    if qn and args.unread:
        print(f"eco_cut: {args.register}/QN drives {qn.rstrip()}, but it must drive nothing here")
        return 1

    # Output bits
    for bit in args.bits:
        parts = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        if not parts:
            print(f"eco_cut: cannot read output bit {bit}")
            return 1
        name, index = parts.groups()
        width = re.search(r"^ *output +\[(\d+):(\d+)\] +" + name + r" *;", text, re.M)
        if not width or not min(int(width.group(1)), int(width.group(2))) <= int(index) \
                <= max(int(width.group(1)), int(width.group(2))):
            print(f"eco_cut: {bit} is not a bit of an output bus")
            return 1
        wire = f"eco_cut_{name}_{index}"
        text, drivers = connection(bit).subn(f"({wire})", text)
        if drivers == 0:
            print(f"eco_cut: no cell connects to {bit}")
            return 1
        wires.append(f" wire {wire};\n")
        ties.append(f" {TIE_CELL} {wire}_tie (.L({bit}));\n")
        print(f"eco_cut: {bit} tied low, its {drivers} connections moved to {wire}")

    # Port and new cells
    end = text.rfind("endmodule")
    text = text[:end] + "".join(ties) + text[end:]
    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\)\s*;", text, re.S)
    text = text[:header.end(1)] + f",\n    {QN_PORT}" + text[header.end(1):]
    first = re.search(r"^ *(input|output)\b", text, re.M)
    text = text[:first.start()] + f" input {QN_PORT};\n" + "".join(wires) + text[first.start():]

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
