#!/usr/bin/env python3
# ============================================================================
# find_terms.py : Nets of the base layout carrying the change's terms
# ============================================================================

import argparse
import collections
import gzip
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF|fakeregfile)")


# ----------------------------------------------------------------------------
# Terms of the change
# ----------------------------------------------------------------------------
# Written from the RTL difference, over register states (r:NAME, the
# register's name without its cell suffix) and input ports (p:NAME). The
# stage takes the nearest net that carries a term in the polarity that its
# change list asks for. The two selects are searched for the record: where
# no net carries them, the change builds them from the address bits.
ADDRESS = [f"r:u_ahb.addr_q[{bit}]" for bit in range(10)]

TERMS = {
    "address_0":     ADDRESS[0],
    "address_1":     ADDRESS[1],
    "address_2":     ADDRESS[2],
    "global_select": "~({})".format(" | ".join(ADDRESS[3:])),
    "read_global":   "r:u_ahb.data_valid_q & ~r:u_ahb.write_q & T(global_select)",
    "write_global":  "r:u_ahb.data_valid_q & r:u_ahb.write_q"
                     " & ~(r:u_regs.request_q ^ r:u_regs.u_acknowledge_sync.stage2_q) & T(global_select)",
    "write_data_3":  "p:ahb_wdata[3]",
    "error_first":   "r:u_ahb.error_first_q",
    "reset":         "p:ahb_rst_n",
    "status_select": "T(global_select) & ~{2} & ~{1} & {0}".format(*ADDRESS),
    "id_select":     "T(global_select) & {2} & {1} & ~{0}".format(*ADDRESS),
}


# ----------------------------------------------------------------------------
# Liberty pin directions and functions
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


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.assigns = {}
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"find_terms: no module in {path}")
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
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                if net.strip():
                    connections[pin] = self.net_name(net)
            cell_pins = directions.get(master)
            if cell_pins is None:
                sys.exit(f"find_terms: no Liberty cell {master} ({name})")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = cell_pins.get(pin)
                if direction is None:
                    sys.exit(f"find_terms: no direction for {master}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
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


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ----------------------------------------------------------------------------
# Value signatures
# ----------------------------------------------------------------------------
# Every net gets the values of 57,344 random patterns, with every register
# state and input port drawn from its name. The patterns come in groups of
# 1,024 in which every leaf is 1 with one density, from 1/64 to 63/64. In
# every second group the upper address bits, which the global select
# decodes, are 1 with a density of 1/64 alone, so that the select terms with
# their phase (13 leaves) are reached some hundred times. A net that is
# almost constant says little and is never taken.
GROUP_BITS = 1024
DENSITIES = [(1, "and"), (2, "and"), (4, "and"), (6, "and"), (2, "or"), (4, "or"), (6, "or")]
GROUPS = [density for density in DENSITIES for repeat in range(8)]
PATTERN_BITS = GROUP_BITS * len(GROUPS)
MASK = (1 << PATTERN_BITS) - 1
SPECIFIC = 32
SELECT_LEAVES = {f"r:u_ahb.addr_q[{bit}]" for bit in range(3, 10)}


def leaf_value(text):
    value = 0
    for index, (words, operation) in enumerate(GROUPS):
        if text in SELECT_LEAVES and index % 2:
            words, operation = 6, "and"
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
    def __init__(self, netlist, functions, leaf=leaf_value, mask=MASK):
        self.netlist = netlist
        self.functions = functions
        self.leaf = leaf
        self.mask = mask
        self.compiled = {}
        self.memo = {}

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(key)
            if text is None:
                sys.exit(f"find_terms: no function for {master}/{pin}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            if names:
                self.compiled[key] = (names, eval(f"lambda {', '.join(names)}: {expression}"))
            else:
                constant = int(expression)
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
            return self.mask, []
        driver = self.netlist.driver.get(net)
        if driver is None:
            return self.leaf(f"UNDRIVEN {net}"), []
        name, pin = driver
        if name == "PORT":
            return self.leaf(f"p:{pin}"), []
        if self.netlist.is_sequential(name):
            # Register state by name; QN carries its complement
            state = self.leaf(f"r:{register_key(name)}")
            return (state ^ self.mask if pin == "QN" else state), []
        master, connections = self.netlist.cells[name]
        names, function = self.evaluator(master, pin)
        missing = [n for n in names if n not in connections]
        if missing:
            sys.exit(f"find_terms: {name} ({master}) has no net on {', '.join(missing)}")
        inputs = [self.netlist.source(connections[n]) for n in names]
        pending = [n for n in inputs if n not in self.memo]
        if pending:
            return None, pending
        value = function(*[self.memo[n] for n in inputs])
        return (value * self.mask if value in (0, 1) and not names else value) & self.mask, []

    def support(self, net, limit):
        """Leaves of a net's cone, or None past limit cells."""
        leaves = set()
        seen = set()
        stack = [self.netlist.source(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            driver = self.netlist.driver.get(current)
            if driver is None:
                leaves.add(f"UNDRIVEN {current}")
                continue
            name, pin = driver
            if name == "PORT":
                leaves.add(f"p:{pin}")
            elif self.netlist.is_sequential(name):
                leaves.add(f"r:{register_key(name)}")
            else:
                master, connections = self.netlist.cells[name]
                for input_net in self.evaluator(master, pin)[0]:
                    stack.append(self.netlist.source(connections[input_net]))
        return leaves


# ----------------------------------------------------------------------------
# Term values
# ----------------------------------------------------------------------------
def term_values(netlist, leaf=leaf_value, mask=MASK, quiet=False):
    registers = {register_key(name) for name in netlist.cells if netlist.is_sequential(name)}
    values = {}

    def leaf_text(match):
        kind, name = match.group(1), match.group(2)
        if kind == "r" and name not in registers:
            sys.exit(f"find_terms: no register {name} in the netlist")
        if kind == "p" and netlist.ports.get(name) != "input":
            sys.exit(f"find_terms: no input port {name} in the netlist")
        return f"L('{kind}:{name}')"

    for term, text in TERMS.items():
        expression = re.sub(r"\b([rp]):([\w.]+(?:\[\d+\])?)", leaf_text, text)
        expression = re.sub(r"T\((\w+)\)", r"values['\1']", expression)
        value = eval(expression, {"L": leaf, "values": values}) & mask
        if quiet:
            values[term] = value
            continue
        if not specific(value):
            sys.exit(f"find_terms: term {term} is almost constant over the patterns "
                     f"({bin(value).count('1')} of {PATTERN_BITS})")
        values[term] = value
        print(f"find_terms: {term:14s} 1 in {bin(value).count('1'):5d} of {PATTERN_BITS} patterns")
    return values


def term_leaves(term):
    text = TERMS[term]
    leaves = {f"{kind}:{name}" for kind, name in re.findall(r"\b([rp]):([\w.]+(?:\[\d+\])?)", text)}
    for other in re.findall(r"T\((\w+)\)", text):
        leaves |= term_leaves(other)
    return leaves


# ----------------------------------------------------------------------------
# Exact check of a candidate
# ----------------------------------------------------------------------------
# Random patterns can miss a rare minterm, so a net that matched is taken
# only when it equals its term for every value of the leaves of both cones,
# at most EXACT_LEAVES of them.
EXACT_LEAVES = 20
CONE_LIMIT = 20000


def exact(netlist, functions, net, term, polarity):
    leaves = Signatures(netlist, functions).support(net, CONE_LIMIT)
    if leaves is None:
        return False, "cone too large"
    leaves = sorted(leaves | term_leaves(term))
    if len(leaves) > EXACT_LEAVES:
        return False, f"{len(leaves)} leaves"
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    patterns = {}
    for index, name in enumerate(leaves):
        half = 1 << index
        block = ((1 << half) - 1) << half
        patterns[name] = mask // ((1 << (2 * half)) - 1) * block

    def leaf(text):
        return patterns.get(text, 0)

    value = Signatures(netlist, functions, leaf, mask).of(net)
    expected = term_values(netlist, leaf, mask, quiet=True)[term]
    if polarity == "-":
        expected ^= mask
    return value == expected, f"{len(leaves)} leaves"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist of the base layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--output", required=True, help="table of terms and the nets that carry them")
    args = parser.parse_args()

    directions, functions = read_liberty(args.lib)
    netlist = Netlist(args.netlist, directions)
    signatures = Signatures(netlist, functions)
    values = term_values(netlist)
    wanted = {}
    for term, value in values.items():
        wanted[value] = (term, "+")
        wanted[value ^ MASK] = (term, "-")

    found = collections.defaultdict(list)
    refused = collections.Counter()
    for net in sorted(netlist.driver):
        value = signatures.of(net)
        if value in wanted:
            term, polarity = wanted[value]
            equal, reason = exact(netlist, functions, net, term, polarity)
            if not equal:
                refused[term] += 1
                print(f"find_terms: {net} matched {term} {polarity} on the patterns, refused ({reason})")
                continue
            name, pin = netlist.driver[net]
            found[term].append((polarity, net, name, pin, len(netlist.loads.get(net, []))))

    with open(args.output, "w") as output:
        output.write("term\tpolarity\tnet\tdriver\tpin\tloads\n")
        for term in TERMS:
            for polarity, net, name, pin, loads in found[term]:
                output.write(f"{term}\t{polarity}\t{net}\t{name}\t{pin}\t{loads}\n")
            count = len(found[term])
            print(f"find_terms: {term:14s} {count:3d} nets, {refused[term]} refused by the exact check")


if __name__ == "__main__":
    main()
