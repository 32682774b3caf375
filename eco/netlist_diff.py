#!/usr/bin/env python3
# ============================================================================
# netlist_diff.py : Functional ECO patch from two synthesized netlists
# ============================================================================

import argparse
import collections
import gzip
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF|fakeregfile)")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
CELL_FUNCTION = re.compile(r"^(.*?)(x\d+(p\d+)?|xp\d+)(_ASAP7_75t_\w+)$")


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------
def read_liberty(paths):
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return directions, functions


def function_of(master):
    match = CELL_FUNCTION.match(master)
    return match.group(1) if match else master


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.ports = {}
        self.cells = {}
        self.outputs = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.assigns = {}
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        body = module.group(3)
        for direction, width, names in re.findall(
                r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in [n.strip() for n in names.split(",")]:
                bits = [name]
                if width:
                    high, low = [int(v) for v in width[1:-1].split(":")]
                    bits = [f"{name}[{b}]" for b in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.assigns[self.net_name(left)] = self.net_name(right)
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in instance.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                nets = nets.strip()
                if nets.startswith("{"):
                    parts = [p.strip() for p in nets[1:-1].split(",")]
                    for index, net in enumerate(reversed(parts)):
                        connections[f"{pin}[{index}]"] = self.net_name(net)
                elif nets:
                    connections[pin] = self.net_name(nets)
            cell_pins = directions.get(master, {})
            self.cells[name] = (master, connections)
            self.outputs[name] = set()
            for pin, net in connections.items():
                base = pin.split("[")[0]
                direction = cell_pins.get(pin, cell_pins.get(base))
                if direction is None:
                    sys.exit(f"netlist_diff: no direction for {master}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                    self.outputs[name].add(pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].split()[0]
        return text

    def source(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


# ----------------------------------------------------------------------------
# Structural signatures
# ----------------------------------------------------------------------------
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Each net gets the values of a few thousand random patterns, with every
# register output and input port drawn from its name, so equal logic in the
# two netlists gets equal values however synthesis built it. The patterns come
# in groups of different density, so that wide decodes are reached too. A net
# whose value is almost constant says little and is never reused.
GROUP_BITS = 1024
GROUPS = [(1, "and"), (2, "and"), (4, "and"), (6, "and"), (2, "or"), (4, "or"), (6, "or")]
PATTERN_BITS = GROUP_BITS * len(GROUPS)
MASK = (1 << PATTERN_BITS) - 1
SPECIFIC = 32


def leaf_value(text):
    value = 0
    for index, (words, operation) in enumerate(GROUPS):
        digest = hashlib.shake_256(f"{index} {text}".encode()).digest(GROUP_BITS * words // 8)
        parts = [int.from_bytes(digest[w * GROUP_BITS // 8:(w + 1) * GROUP_BITS // 8], "little")
                 for w in range(words)]
        group = parts[0]
        for part in parts[1:]:
            group = group & part if operation == "and" else group | part
        value |= group << (index * GROUP_BITS)
    return value


def specific(value):
    ones = bin(value).count("1")
    return SPECIFIC < ones < PATTERN_BITS - SPECIFIC


class Signatures:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.memo = {}

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(key)
            if text is None:
                sys.exit(f"netlist_diff: no function for {master}/{pin}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            if names:
                self.compiled[key] = (names, eval(f"lambda {', '.join(names)}: {expression}"))
            else:
                constant = MASK if int(expression) else 0
                self.compiled[key] = ([], lambda: constant)
        return self.compiled[key]

    def of(self, net):
        net = self.netlist.source(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def evaluate(self, net):
        if net == "1'b0":
            return 0, []
        if net == "1'b1":
            return MASK, []
        driver = self.netlist.driver.get(net)
        if driver is None:
            return leaf_value(f"UNDRIVEN {net}"), []
        name, pin = driver
        if name == "PORT":
            return leaf_value(f"PORT {pin}"), []
        if self.netlist.is_sequential(name):
            return leaf_value(f"SEQ {register_key(name)} {pin}"), []
        master, connections = self.netlist.cells[name]
        names, function = self.evaluator(master, pin)
        inputs = [self.netlist.source(connections[n]) for n in names]
        pending = [n for n in inputs if n not in self.memo]
        if pending:
            return None, pending
        return function(*[self.memo[n] for n in inputs]) & MASK, []


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
def endpoints(netlist):
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if not netlist.is_sequential(name):
            continue
        for pin, net in connections.items():
            if (name, pin) in netlist.loads.get(net, []):
                points[("CELL", register_key(name), pin)] = (name, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("PORT", port, "")] = (port, port)
    return points


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, functions = read_liberty(args.lib)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_signatures = Signatures(old, functions)
    new_signatures = Signatures(new, functions)

    # Layout instance names
    layout = set()
    in_components = False
    for line in open(args.layout_def):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            layout.add(line.split()[1].replace("\\", ""))

    # Changed, added and removed endpoints
    old_points = endpoints(old)
    new_points = endpoints(new)
    changed = []
    for key, (name, net) in sorted(new_points.items()):
        if key not in old_points:
            changed.append((key, "added"))
        elif new_signatures.of(net) != old_signatures.of(old_points[key][1]):
            changed.append((key, "changed"))
    removed = [key for key in sorted(old_points) if key not in new_points]

    # Old drivers by signature, kept only where the layout still holds them
    reusable = {}
    for net, (name, pin) in old.driver.items():
        if name == "PORT" or name not in layout:
            continue
        value = old_signatures.of(net)
        if specific(value):
            reusable.setdefault(value, (name, pin))
    for port, direction in old.ports.items():
        if direction == "input":
            reusable[old_signatures.of(port)] = ("PORT", port)

    # New cells: the cones of changed endpoints down to reusable nets
    created = {}

    def build(net, cells):
        net = new.source(net)
        if re.fullmatch(r"1'b[01]", net):
            return f"const {net[-1]}"
        signature = new_signatures.of(net)
        if signature in reusable and (specific(signature) or reusable[signature][0] == "PORT"):
            name, pin = reusable[signature]
            return f"port {pin}" if name == "PORT" else f"pin {{{name}}} {pin}"
        name, pin = new.driver[net]
        master, connections = new.cells[name]
        if function_of(master) in TRANSPARENT:
            (input_pin, input_net), = [(p, n) for p, n in connections.items() if p != pin]
            return build(input_net, cells)
        if name not in cells and name not in created:
            cells[name] = None
            cells[name] = {p: build(n, cells) for p, n in connections.items()
                           if p not in new.outputs[name]}
        return f"new {{{name}}} {pin}"

    # A changed endpoint whose new function only adds ones to the old one
    # (or only takes ones away) is mended with one OR2 (AND2) of its present
    # net and the cheapest new net that supplies the difference, where that
    # is smaller than its whole new cone.
    for net in list(new.driver):
        new_signatures.of(net)
    for net in list(old.driver):
        old_signatures.of(net)
    patches = {}
    plans = []
    for (kind, key, pin), how in changed:
        if kind == "CELL":
            name, net = new_points[(kind, key, pin)]
            if how == "added" and name not in created:
                master, connections = new.cells[name]
                created[name] = None
                created[name] = {p: build(n, created) for p, n in connections.items()
                                 if p not in new.outputs[name]}
        else:
            net = key
        whole = {}
        whole_reference = build(net, whole)
        plan = (len(whole), whole, whole_reference, None)
        if how == "changed":
            old_net = old_points[(kind, key, pin)][1]
            old_value = old_signatures.of(old_net)
            new_value = new_signatures.of(net)
            operation = None
            if old_value & ~new_value & MASK == 0:
                operation = "OR2x2_ASAP7_75t_L"
                fits = lambda h: h & ~new_value & MASK == 0 and (old_value | h) == new_value
            elif new_value & ~old_value & MASK == 0:
                operation = "AND2x2_ASAP7_75t_L"
                fits = lambda h: new_value & ~h & MASK == 0 and (old_value & h) == new_value
            if operation:
                for value, (driver, driver_pin) in reusable.items():
                    if fits(value) and 1 < plan[0]:
                        reference = (f"port {driver_pin}" if driver == "PORT"
                                     else f"pin {{{driver}}} {driver_pin}")
                        plan = (1, {}, reference, operation)
                for candidate, value in new_signatures.memo.items():
                    if candidate in new.driver and fits(value):
                        cells = {}
                        reference = build(candidate, cells)
                        if len(cells) + 1 < plan[0]:
                            plan = (len(cells) + 1, cells, reference, operation)
        plans.append(((kind, key, pin), how, plan))
        created.update(plan[1])

    # Combinational cells of the patched netlist take a prefix, since their
    # names can belong to other cells of the released block. Registers keep
    # their names.
    def cell_name(name):
        return name if new.is_sequential(name) else "eco" + name

    def rename(reference):
        match = re.match(r"new \{(.*)\} (\S+)$", reference)
        return f"new {{{cell_name(match.group(1))}}} {match.group(2)}" if match else reference

    # Tcl edit list
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by eco/netlist_diff.py from the released and the patched netlist\n")
        tcl.write(f"set eco_removed_endpoints {{{' '.join('{' + ' '.join(k) + '}' for k in removed)}}}\n")
        for name in sorted(created):
            master = new.cells[name][0]
            tcl.write(f"eco_cell {{{cell_name(name)}}} {master}\n")
        for index, (point, how, plan) in enumerate(plans):
            if plan[3]:
                tcl.write(f"eco_cell {{eco_patch_{index}}} {plan[3]}\n")
        for name in sorted(created):
            for pin, value in sorted(created[name].items()):
                tcl.write(f"eco_input {{{cell_name(name)}}} {pin} {rename(value)}\n")
        for index, ((kind, key, pin), how, plan) in enumerate(plans):
            if how == "added":
                continue
            target = f"cell {{{old_points[(kind, key, pin)][0]}}} {pin}" if kind == "CELL" else f"port {key}"
            if plan[3]:
                tcl.write(f"eco_patch {{eco_patch_{index}}} {{{target}}} {rename(plan[2])}\n")
            else:
                tcl.write(f"eco_endpoint {{{target}}} {rename(plan[2])}\n")


    # Cells of the released netlist that only the changed endpoints use
    changed_nets = set()
    for (kind, key, pin), how in changed:
        if how == "changed":
            changed_nets.add(old.source(old_points[(kind, key, pin)][1]))
    cone = set()
    stack = list(changed_nets)
    while stack:
        net = stack.pop()
        driver = old.driver.get(net)
        if not driver or driver[0] == "PORT" or old.is_sequential(driver[0]) or driver[0] in cone:
            continue
        cone.add(driver[0])
        stack.extend(n for p, n in old.cells[driver[0]][1].items() if p not in old.outputs[driver[0]])
    exclusive = set(cone)
    settled = False
    while not settled:
        settled = True
        for name in list(exclusive):
            for pin in old.outputs[name]:
                net = old.source(old.cells[name][1][pin])
                users = [load for load, load_pin in old.loads.get(net, [])]
                outside = net not in changed_nets and any(user not in exclusive for user in users)
                if outside or (net in old.ports and net not in changed_nets):
                    exclusive.discard(name)
                    settled = False
                    break

    # Bounds of the frozen figures, from the difference alone
    pins = sum(len(created[name]) + len(new.outputs[name]) for name in created)
    added_count = len(created) + sum(1 for point, how, plan in plans if plan[3])
    flops = sum(1 for name in created if new.is_sequential(name))
    removed_pins = sum(len(old.cells[name][1]) for name in exclusive)
    bounds = {
        "cells_added": 3 * added_count,
        "cells_removed": 2 * len(exclusive) + 5 * added_count,
        "cells_resized": 0,
        "cells_moved": 0,
        "nets_rerouted": pins + removed_pins + 4 * flops + 2 * len(changed),
    }

    with open(args.report, "w") as report:
        report.write("Endpoints of the patched netlist against the released one\n")
        for (kind, key, pin), how in changed:
            report.write(f"  {how:8s} {kind.lower():5s} {key} {pin}\n")
        for kind, key, pin in removed:
            report.write(f"  removed  {kind.lower():5s} {key} {pin}\n")
        count = collections.Counter(function_of(new.cells[n][0]) for n in created)
        for point, how, plan in plans:
            if plan[3]:
                count[function_of(plan[3])] += 1
        report.write(f"Cells to add: {sum(count.values())}\n")
        for function, number in sorted(count.items()):
            report.write(f"  {function:12s} {number}\n")
        report.write(f"Released cells used only by the changed endpoints: {len(exclusive)}\n")
        report.write("Bounds of the frozen figures\n")
        report.write(f"  cells_added    {bounds['cells_added']:6d}  three for each new cell, with two gap fillers\n")
        report.write(f"  cells_removed  {bounds['cells_removed']:6d}  twice the released cone cells, five fillers a new cell\n")
        report.write(f"  cells_resized  {bounds['cells_resized']:6d}  the ECO sizes no released cell\n")
        report.write(f"  cells_moved    {bounds['cells_moved']:6d}  the ECO moves no released cell\n")
        report.write(f"  nets_rerouted  {bounds['nets_rerouted']:6d}  pins of new and removed cells, four for each new\n"
                     f"                         flip-flop, two for each changed endpoint\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
