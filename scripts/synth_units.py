#!/usr/bin/env python3
# ============================================================================
# synth_units.py : Instances and area by unit of two levels
# ============================================================================
"""Reads the by-module cell reports and netlists of two syntheses with the
unit borders kept (derivative first, then joigny_te) and prints an RST table
of instances and area by unit, each module counted as often as it is
placed, with the register counts of each level's flat register record.
Exits 1 on a report that cannot be read."""

import re
import sys
from collections import Counter

# Unit of each module; child modules count with their parent
UNITS = {
    "te_lane_pc": "u_lane_pc", "te_filter": "u_filter", "te_comparator": "u_filter",
    "te_regs": "u_regs", "te_shadow": "u_shadow", "te_byte_queue": "u_byte_queue",
    "te_packer": "u_packer", "te_packetizer": "u_packetizer", "te_retire": "u_retire",
    "te_fifo": "u_fifo", "te_atb": "u_atb", "te_sync_sched": "u_sync_sched",
    "te_context": "u_context", "te_ahb": "u_ahb", "te_clkgen": "u_clkgen",
    "te_rstgen": "u_rstgen",
}
OTHER = "other (top, clock gates, synchronizers)"


def modules(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"^=== (.+?) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
        match = re.search(r"^\s+(\d+)\s+([\d.]+) cells$", body, re.M)
        if not match:
            sys.exit(f"synth_units: FAIL: no cell line for {name} in {path}")
        found[name] = (int(match.group(1)), float(match.group(2)))
    if "design hierarchy" not in found:
        sys.exit(f"synth_units: FAIL: no design hierarchy total in {path}")
    return found


def placements(netlist, names):
    """Times each module is placed under the top, from the netlist's
    module bodies."""
    text = open(netlist).read()
    children = {}
    for name, body in re.findall(r"^module\s+\\?(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        children[name] = Counter(re.findall(r"^\s*\\?(\S+)\s+\S+\s*\(", body, re.M))
    placed = {child for counts in children.values() for child in counts}
    tops = sorted(name for name in children if name not in placed)
    if len(tops) != 1:
        sys.exit(f"synth_units: FAIL: {len(tops)} top modules in {netlist}: {' '.join(tops)}")
    times = Counter()

    def visit(module, count):
        times[module] += count
        for child, number in children.get(module, {}).items():
            if child in children:
                visit(child, count * number)

    visit(tops[0], 1)
    for name in names:
        if name != "design hierarchy" and times[name] == 0:
            sys.exit(f"synth_units: FAIL: module {name} is not placed in {netlist}")
    return times


def by_unit(path, netlist):
    counts, areas = Counter(), Counter()
    found = modules(path)
    times = placements(netlist, found)
    for name, (cells, area) in found.items():
        if name == "design hierarchy" or name.startswith("te_fifo_ram"):
            continue
        unit = UNITS.get(name.split("$")[0], OTHER)
        counts[unit] += cells * times[name]
        areas[unit] += area * times[name]
    return counts, areas, found["design hierarchy"]


def registers(path):
    counts = Counter()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) < 2 or fields[1] != "kept":
            continue
        unit = re.split(r"[./]", fields[0])[0]
        counts[unit if unit.startswith("u_") else OTHER] += 1
    if not counts:
        sys.exit(f"synth_units: FAIL: no register in {path}")
    return counts


if len(sys.argv) != 7:
    sys.exit("usage: synth_units.py LITE_CELLS LITE_NETLIST LITE_REGISTERS TE_CELLS TE_NETLIST TE_REGISTERS")
lite_cells, lite_area, lite_total = by_unit(sys.argv[1], sys.argv[2])
lite_regs = registers(sys.argv[3])
te_cells, te_area, te_total = by_unit(sys.argv[4], sys.argv[5])
te_regs = registers(sys.argv[6])

rows = [("Unit", "Instances 4/16", "Registers 4/16", "Area um2 4/16")]
for unit in sorted(set(te_cells) | set(lite_cells), key=lambda u: -te_area[u]):
    rows.append((unit, f"{lite_cells[unit]:,} / {te_cells[unit]:,}",
                 f"{lite_regs[unit]:,} / {te_regs[unit]:,}",
                 f"{lite_area[unit]:,.0f} / {te_area[unit]:,.0f}"))
rows.append(("logic, all units", f"{sum(lite_cells.values()):,} / {sum(te_cells.values()):,}",
             f"{sum(lite_regs.values()):,} / {sum(te_regs.values()):,}",
             f"{sum(lite_area.values()):,.0f} / {sum(te_area.values()):,.0f}"))
widths = [max(len(row[i]) for row in rows) for i in range(4)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
print(rule)
for row in rows[1:]:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
