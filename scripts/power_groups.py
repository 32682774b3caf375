#!/usr/bin/env python3
# ============================================================================
# power_groups.py : Sign-off power of joigny_te by group
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = [
    "u_shadow", "u_regs", "u_byte_queue", "u_lane_pc", "u_filter", "u_packetizer",
    "u_sync_sched", "u_context", "u_retire", "u_packer", "u_fifo", "u_atb", "u_ahb",
    "u_clkgen", "u_rstgen",
]
CLOCKS = ["core_clk", "enc_clk", "atb_clk", "hclk"]

# Register clock by unit, then the registers of a unit that run on another clock
UNIT_CLOCK = {
    "u_shadow": "core_clk", "u_regs": "hclk", "u_byte_queue": "core_clk",
    "u_lane_pc": "core_clk", "u_filter": "core_clk", "u_packetizer": "core_clk",
    "u_sync_sched": "core_clk", "u_context": "core_clk", "u_retire": "core_clk",
    "u_packer": "enc_clk", "u_fifo": "atb_clk", "u_atb": "atb_clk", "u_ahb": "hclk",
    "u_clkgen": "core_clk", "u_rstgen": "core_clk",
}
REGISTER_CLOCK = {
    "u_fifo": {
        "enc_clk": {"write_pointer", "clear_hold", "pointer_clear", "atb_rst_enc_n",
                    "read_pointer_enc", "close_request_enc", "close_word_enc"},
    },
    "u_sync_sched": {"atb_clk": {"timestamp_atb", "syncreq_atb"}},
    "u_rstgen": {"enc_clk": {"enc_reset_q"}, "hclk": {"ahb_reset_q"}},
}

# Clock roots: the ports, and the divided clocks at their gates
CLOCK_PORTS = {"core_clk": "core_clk", "hclk": "hclk"}
CLOCK_GATES = {"u_clkgen.u_enc_gate.u_cell": "enc_clk", "u_clkgen.u_atb_gate.u_cell": "atb_clk"}

# Cell classes of the kit
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT = re.compile(r"^rdata_out")


class ReadError(Exception):
    pass


def is_output(pin):
    return pin in OUTPUT_PINS or bool(MACRO_OUTPUT.match(pin))


def unit_of(instance):
    head = instance.split(".", 1)[0]
    return head if head in UNITS else "other"


def register_name(instance):
    rest = instance.split(".", 1)[1] if "." in instance else instance
    return re.match(r"[^\[$]*", rest).group(0)


def clock_by_name(instance):
    unit = unit_of(instance)
    name = register_name(instance)
    for clock, names in REGISTER_CLOCK.get(unit, {}).items():
        if name in names:
            return clock
    return UNIT_CLOCK.get(unit)


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------
def read_instances(path):
    scale = {"w": 1e3, "mw": 1.0, "uw": 1e-3}
    rows = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header == [""]:
            raise ReadError(f"{path}: empty file")
        for column in ("instance", "cell"):
            if column not in header:
                raise ReadError(f"{path}: no column '{column}' in the header {header}")
        total = [name for name in header if re.fullmatch(r"total_(w|mw|uw)", name)]
        if len(total) != 1:
            raise ReadError(f"{path}: no single total_w, total_mw or total_uw column in the header {header}")
        instance_column = header.index("instance")
        cell_column = header.index("cell")
        total_column = header.index(total[0])
        factor = scale[total[0].split("_", 1)[1]]

        for number, raw in enumerate(handle, 2):
            fields = raw.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReadError(f"{path} line {number}: {len(fields)} fields, {len(header)} expected: {raw.strip()[:80]!r}")
            instance, cell = fields[instance_column], fields[cell_column]
            try:
                power = float(fields[total_column]) * factor
            except ValueError:
                raise ReadError(f"{path} line {number}: cannot read power {fields[total_column]!r}") from None
            if not instance or not cell or power != power:
                raise ReadError(f"{path} line {number}: cannot read {raw.strip()[:80]!r}")
            if instance in rows:
                raise ReadError(f"{path} line {number}: instance {instance} listed twice")
            rows[instance] = (cell, power)
    if not rows:
        raise ReadError(f"{path}: header only")
    return rows


def read_figures(path):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise ReadError(f"{path}: {error}") from None
    figures = report.get("figures") or {}
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise ReadError(f"{path}: no figure {name}")
    return figures


# ----------------------------------------------------------------------------
# DEF connectivity
# ----------------------------------------------------------------------------
def read_def(path):
    components = {}
    nets = {}
    section = None
    name = None
    connections = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                if line.startswith("- "):
                    parts = line.split()
                    if len(parts) < 3:
                        raise ReadError(f"{path} line {number}: cannot read component {line[:80]!r}")
                    components[parts[1].replace("\\", "")] = parts[2]
                continue

            # Connections stand before the first '+' or ';' of a net
            if line.startswith("- "):
                parts = line.split(None, 2)
                name = parts[1].replace("\\", "")
                connections = []
                nets[name] = connections
                line = parts[2] if len(parts) > 2 else ""
            if connections is None:
                continue
            tokens = line.split()
            position = 0
            while position < len(tokens):
                token = tokens[position]
                if token in ("+", ";"):
                    connections = None
                    break
                if token != "(" or position + 3 >= len(tokens) or tokens[position + 3] != ")":
                    raise ReadError(f"{path} line {number}: cannot read the connections of net {name}")
                connections.append((tokens[position + 1].replace("\\", ""), tokens[position + 2]))
                position += 4
    if not components or not nets:
        raise ReadError(f"{path}: no COMPONENTS or no NETS section")
    return components, nets


def check_match(rows, components, def_path):
    missing = [instance for instance in rows if instance not in components]
    extra = [instance for instance in components if instance not in rows]
    changed = [instance for instance, (cell, _) in rows.items()
               if instance in components and components[instance] != cell]
    if missing or extra or changed:
        example = (missing + extra + changed)[0]
        raise ReadError(f"{def_path} does not match the power table: {len(missing)} instances only in the table, "
                        f"{len(extra)} only in the DEF, {len(changed)} with another cell (first {example})")


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def trace_clocks(rows, nets, pins):
    tree = set()
    register_clock = {}
    seen = set()
    queue = []
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN" and pin in CLOCK_PORTS:
                queue.append((net, CLOCK_PORTS[pin]))

    while queue:
        net, clock = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            cell = rows[instance][0]
            if BUFFER.match(cell) and pin == "A":
                tree.add(instance)
                if "Y" in pins[instance]:
                    queue.append((pins[instance]["Y"], clock))
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                tree.add(instance)
                if "GCLK" in pins[instance]:
                    queue.append((pins[instance]["GCLK"], CLOCK_GATES.get(instance, clock)))
            elif REGISTER.match(cell) and pin == "CLK":
                register_clock[instance] = clock
    return tree, register_clock


# ----------------------------------------------------------------------------
# Logic by unit
# ----------------------------------------------------------------------------
def logic_units(logic, anchors, nets, pins, drivers):
    share = {}

    # Backward from register, SRAM and clock gate inputs, level by level
    frontier = defaultdict(set)
    for instance, unit in anchors.items():
        for pin, net in pins.get(instance, {}).items():
            if not is_output(pin) and pin not in ("CLK", "wclk", "rclk"):
                frontier[net].add(unit)
    while frontier:
        claims = defaultdict(set)
        for net, units in frontier.items():
            driver = drivers.get(net)
            if driver in logic and driver not in share:
                claims[driver] |= units
        frontier = defaultdict(set)
        for instance, units in claims.items():
            share[instance] = units
            for pin, net in pins[instance].items():
                if not is_output(pin):
                    frontier[net] |= units

    # Forward from their outputs, for logic that feeds only ports
    frontier = defaultdict(set)
    for instance, unit in anchors.items():
        for pin, net in pins.get(instance, {}).items():
            if is_output(pin):
                frontier[net].add(unit)
    while frontier:
        claims = defaultdict(set)
        for net, units in frontier.items():
            for instance, pin in nets[net]:
                if instance in logic and instance not in share and not is_output(pin):
                    claims[instance] |= units
        frontier = defaultdict(set)
        for instance, units in claims.items():
            share[instance] = units
            for pin, net in pins[instance].items():
                if is_output(pin):
                    frontier[net] |= units
    return share


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def print_table(lines, total):
    width = max(len(label) for label, _, _ in lines if label)
    print(f"{'Group':<{width}}  {'Cells':>7}  {'Power mW':>9}  {'Share':>6}")
    print(f"{'-' * width}  {'-' * 7}  {'-' * 9}  {'-' * 6}")
    for label, cells, power in lines:
        if label is None:
            print()
        elif power is None:
            print(label)
        else:
            count = f"{cells:>7.0f}" if cells == int(cells) else f"{cells:>7.1f}"
            print(f"{label:<{width}}  {count}  {power:>9.3f}  {100 * power / total:>5.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF that the run read")
    parser.add_argument("--report", help="report.json of the run (default: beside the power folder)")
    parser.add_argument("--sram-cell", default="fakeregfile_128x64", help="SRAM master")
    parser.add_argument("--sram-mw", type=float, default=2.0, help="power that sign-off adds to each SRAM")
    parser.add_argument("--tolerance-mw", type=float, default=0.1)
    args = parser.parse_args()

    report = args.report or str(Path(args.instances).resolve().parent.parent / "report.json")
    try:
        rows = read_instances(args.instances)
        figures = read_figures(report)
        components, nets = read_def(args.layout_def)
        check_match(rows, components, args.layout_def)
    except OSError as error:
        print(f"power_groups: FAIL: {error.strerror}: {error.filename}", file=sys.stderr)
        return 1
    except ReadError as error:
        print(f"power_groups: FAIL: {error}", file=sys.stderr)
        return 1

    # Pins and drivers
    pins = defaultdict(dict)
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            pins[instance][pin] = net
            if is_output(pin):
                drivers[net] = instance

    # Classes
    tree, traced = trace_clocks(rows, nets, pins)
    srams = {instance for instance, (cell, _) in rows.items() if cell == args.sram_cell}
    physical = {instance for instance, (cell, _) in rows.items() if PHYSICAL.match(cell)}
    registers = {instance for instance, (cell, _) in rows.items()
                 if REGISTER.match(cell) and instance not in tree}
    gates = {instance for instance in tree if CLOCK_GATE.match(rows[instance][0])}
    logic = set(rows) - tree - srams - physical - registers
    if not srams:
        print(f"power_groups: FAIL: no instance of {args.sram_cell}", file=sys.stderr)
        return 1

    # Register clocks by name, checked against the traced clock network
    register_clock = {}
    wrong = []
    for instance in registers:
        named = clock_by_name(instance)
        found = traced.get(instance)
        if named and found and named != found:
            wrong.append(f"{instance} ({named} by name, {found} in the DEF)")
        register_clock[instance] = named or found or "unknown"
    if wrong:
        print(f"power_groups: FAIL: {len(wrong)} registers on another clock than their name says, "
              f"first {wrong[0]}", file=sys.stderr)
        return 1

    anchors = {instance: unit_of(instance) for instance in registers | srams | gates}
    share = logic_units(logic, anchors, nets, pins, drivers)

    # Sums
    def power(instance):
        return rows[instance][1]

    by_unit = defaultdict(lambda: [0, 0.0])
    for instance in registers:
        by_unit[unit_of(instance)][0] += 1
        by_unit[unit_of(instance)][1] += power(instance)
    by_clock = defaultdict(lambda: [0, 0.0])
    for instance in registers:
        by_clock[register_clock[instance]][0] += 1
        by_clock[register_clock[instance]][1] += power(instance)
    logic_by_unit = defaultdict(lambda: [0.0, 0.0])
    for instance in logic:
        units = share.get(instance, {"other"})
        for unit in units:
            logic_by_unit[unit][0] += 1 / len(units)
            logic_by_unit[unit][1] += power(instance) / len(units)

    tree_buffers = tree - gates
    sram_liberty = sum(power(instance) for instance in srams)
    sram_added = args.sram_mw * len(srams)
    total = sum(cell_power for _, cell_power in rows.values()) + sram_added

    lines = [("Clock tree", None, None)]
    lines.append(("  buffers and inverters", len(tree_buffers), sum(power(i) for i in tree_buffers)))
    lines.append(("  clock gates", len(gates), sum(power(i) for i in gates)))
    lines.append(("  all", len(tree), sum(power(i) for i in tree)))
    lines.append((None, 0, 0))
    lines.append(("Registers by unit", None, None))
    for unit in UNITS + ["other"]:
        if unit in by_unit:
            lines.append((f"  {unit}", *by_unit[unit]))
    lines.append(("  all", len(registers), sum(power(i) for i in registers)))
    lines.append((None, 0, 0))
    lines.append(("Registers by clock (same cells)", None, None))
    for clock in CLOCKS + ["unknown"]:
        if clock in by_clock:
            lines.append((f"  {clock}", *by_clock[clock]))
    lines.append((None, 0, 0))
    lines.append(("Combinational logic by unit", None, None))
    for unit in UNITS + ["other"]:
        if unit in logic_by_unit:
            lines.append((f"  {unit}", *logic_by_unit[unit]))
    lines.append(("  all", len(logic), sum(power(i) for i in logic)))
    lines.append((None, 0, 0))
    lines.append(("SRAMs", None, None))
    lines.append((f"  {args.sram_cell}, Liberty", len(srams), sram_liberty))
    lines.append((f"  added by sign-off, {args.sram_mw:g} mW each", len(srams), sram_added))
    lines.append((None, 0, 0))
    lines.append(("Fillers and taps", len(physical), sum(power(i) for i in physical)))
    lines.append((None, 0, 0))
    lines.append(("Total", len(rows), total))
    print_table(lines, total)

    print()
    print(f"sign-off power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}"
          + "".join(f", {name} {figures[name]:.3f}" for name in
                    ("clock_power_mw", "sequential_power_mw", "combinational_power_mw") if name in figures))
    reached = sum(1 for instance in registers if instance in traced)
    print(f"register clocks by unit and name, {reached} of {len(registers)} checked against the DEF's clock network")
    print("logic goes to the units of the nearest registers it feeds, split evenly on a tie")

    # The SRAM adder and the total must both agree with the run's figures
    macro = sram_liberty + sram_added
    if abs(macro - figures["macro_power_mw"]) > args.tolerance_mw:
        print(f"power_groups: FAIL: SRAMs {macro:.3f} mW with {args.sram_mw:g} mW each, "
              f"sign-off macro_power_mw {figures['macro_power_mw']:.3f}", file=sys.stderr)
        return 1
    if abs(total - figures["power_mw"]) > args.tolerance_mw:
        print(f"power_groups: FAIL: total {total:.3f} mW, sign-off power_mw {figures['power_mw']:.3f}",
              file=sys.stderr)
        return 1
    print(f"total within {args.tolerance_mw:g} mW of sign-off power_mw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
