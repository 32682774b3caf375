#!/usr/bin/env python3
# ============================================================================
# gates_as_enables.py : Register clock gates of a netlist read as enables
# ============================================================================
"""Copy a flat gate netlist with its register clock gates opened up.

Usage: gates_as_enables.py [--mode tie|mux] NETLIST OUTPUT

Each register clock gate of the block specification, section 16.1, is found
by its instance name and is either a load gate or an idle gate. The divider
gates (u_clkgen) and the SRAM bank gates (u_fifo) are copied unchanged, and
any other clock gate stops the run.

tie: the enable of every idle gate is held at 1, and load gates stay.
mux: every register gate leaves, and its registers take the free clock. Each
register behind a load gate gets a hold multiplexer, D' = ENA ? D : Q, with
Q made from QN by an inverter.
"""

import argparse
import re
import sys
from collections import Counter

GATE_CELL = re.compile(r"^ICGx\d+\w*_ASAP7_75t_\w+$")
FLOP_CELL = re.compile(r"^DFFHQNx\d+_ASAP7_75t_\w+$")
INVERTER  = "INVx1_ASAP7_75t_L"
HOLD_CELL = "AO22x1_ASAP7_75t_L"

# Gate kinds by instance name
KINDS = [
    (re.compile(r"^u_shadow\."), "load"),
    (re.compile(r"^u_regs\."), "load"),
    (re.compile(r"^u_byte_queue\.g_row\["), "load"),
    (re.compile(r"^u_byte_queue\.g_half\["), "load"),
    (re.compile(r"^u_atb\."), "load"),
    (re.compile(r"^u_lane_pc\."), "idle"),
    (re.compile(r"^u_filter\."), "idle"),
    (re.compile(r"^u_packetizer\."), "idle"),
    (re.compile(r"^u_byte_queue\.u_fields_c10_gate\."), "idle"),
    (re.compile(r"^u_clkgen\."), "stay"),
    (re.compile(r"^u_fifo\."), "stay"),
]

INSTANCE = re.compile(r"^  (\w+) +(\\\S+ |\w+) *\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def kind_of(name):
    for pattern, kind in KINDS:
        if pattern.search(name):
            return kind
    return None


def bare(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", choices=["tie", "mux"], default="tie")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Instances and their pins
    cells = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        cells.append({"cell": match.group(1), "name": match.group(2), "pins": pins, "span": match.span()})
    if not cells:
        sys.exit(f"gates_as_enables: no instances in {args.netlist}")

    readers = {}
    for index, cell in enumerate(cells):
        for pin, net in cell["pins"].items():
            readers.setdefault(net, []).append((index, pin))

    # Classify every clock gate
    gates = []
    unknown = []
    for index, cell in enumerate(cells):
        if not GATE_CELL.match(cell["cell"]):
            continue
        kind = kind_of(bare(cell["name"]))
        if kind is None:
            unknown.append(bare(cell["name"]))
        elif kind != "stay":
            gates.append((bare(cell["name"]), index, kind))
    if unknown:
        for name in unknown:
            sys.stderr.write(f"gates_as_enables: clock gate {name} is neither a load nor an idle gate\n")
        sys.exit(1)

    # Registers behind each gate
    edits = {}
    added = []
    counts = Counter()
    serial = 0
    print(f"{'gate':58s} {'kind':4s} {'registers':>9s}")
    for name, index, kind in sorted(gates):
        gate = cells[index]
        clock, gated, enable = (gate["pins"].get(pin) for pin in ("CLK", "GCLK", "ENA"))
        if not (clock and gated and enable):
            sys.exit(f"gates_as_enables: {name} lacks CLK, GCLK or ENA")

        flops = []
        for reader, pin in readers.get(gated, []):
            if reader == index:
                continue
            if pin != "CLK" or not FLOP_CELL.match(cells[reader]["cell"]):
                if args.mode == "mux" or kind == "load":
                    sys.exit(f"gates_as_enables: {name} drives {cells[reader]['cell']} "
                             f"{bare(cells[reader]['name'])} pin {pin}, not a flip-flop clock")
                continue
            flops.append(reader)
        if not flops:
            sys.exit(f"gates_as_enables: {name} drives no flip-flop")
        print(f"{name:58s} {kind:4s} {len(flops):9d}")
        counts[kind, "gates"] += 1
        counts[kind, "registers"] += len(flops)

        if args.mode == "tie":
            if kind == "idle":
                edits[index] = dict(gate["pins"], ENA="1'b1")
            continue

        # Gate out, free clock in
        edits[index] = None
        if kind == "load":
            serial += 1
            enable_low = f"_hold_enable_low_{serial}_"
            added.append((INVERTER, f"hold_enable_low_{serial}", {"A": enable, "Y": enable_low}, [enable_low]))
        for reader in flops:
            pins = dict(cells[reader]["pins"], CLK=clock)
            if kind == "load":
                serial += 1
                q_net, d_net = f"_hold_q_{serial}_", f"_hold_d_{serial}_"
                added.append((INVERTER, f"hold_q_{serial}", {"A": pins["QN"], "Y": q_net}, [q_net]))
                added.append((HOLD_CELL, f"hold_mux_{serial}",
                              {"A1": enable, "A2": pins["D"], "B1": enable_low, "B2": q_net, "Y": d_net}, [d_net]))
                pins["D"] = d_net
            edits[reader] = pins

    for kind in ("load", "idle"):
        print(f"{kind}: {counts[kind, 'gates']} gates, {counts[kind, 'registers']} registers")

    # Write the copy, new wires ahead of the first instance
    first = cells[0]["span"][0]
    wires = "".join(f"  wire {net};\n" for _, _, _, nets in added for net in nets)
    pieces = [text[:first], wires]
    last = first
    for index in sorted(edits):
        start, end = cells[index]["span"]
        pieces.append(text[last:start])
        pins = edits[index]
        if pins is not None:
            cell = cells[index]
            body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
            pieces.append(f"  {cell['cell']} {cell['name']} (\n{body}\n  );\n")
        last = end
    tail = text[last:]
    end_module = tail.rfind("endmodule")
    if end_module < 0:
        sys.exit(f"gates_as_enables: no endmodule in {args.netlist}")

    extra = []
    for cell, name, pins, _ in added:
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        extra.append(f"  {cell} {name} (\n{body}\n  );\n")
    pieces.append(tail[:end_module] + "".join(extra) + tail[end_module:])

    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    return 0


if __name__ == "__main__":
    sys.exit(main())
