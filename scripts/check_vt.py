#!/usr/bin/env python3
# ============================================================================
# check_vt.py : SLVT share of a netlist's standard cells
# ============================================================================
"""Count the standard-cell instances of a flat gate netlist (Verilog) or of a
DEF's COMPONENTS, and the share of SLVT cells (names ending _ASAP7_75t_SL).

Exits 0 when the share is at most the limit, and 1 when it is above it, when
the file is missing or holds no standard cell, or when a statement cannot be
read. A planned share, when given, is reported as met or not, and fails the
check only with --plan-fails.
"""

import argparse
import re
import sys
from collections import Counter

# Cell names
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")

# Taps, fillers and decaps have no logic and are left out of both counts.
# The final netlist has none; a DEF or a placed netlist has thousands.
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

# Verilog tokens: escaped names, names, numbers, strings, operators
TOKEN = re.compile(
    r"""\s*(?:
      (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<symbol>[(){}\[\],;:.=#~&|^+\-*/!?<>@])
    )""",
    re.VERBOSE,
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
def blank_comments(text):
    """Comments become spaces, with their line breaks kept for line numbers."""
    return COMMENT.sub(lambda m: re.sub(r"[^\n]", " ", m.group(0)), text)


def line_at(text, position):
    return text.count("\n", 0, position) + 1


def statements(text):
    """Yield (position, tokens) for each statement; endmodule stands alone."""
    position = 0
    tokens = []
    start = None
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            rest = text[position:]
            if rest.strip():
                where = position + len(rest) - len(rest.lstrip())
                raise ReadError(f"line {line_at(text, where)}: cannot read {rest.strip()[:60]!r}")
            break
        kind = match.lastgroup
        token = match.group(kind)
        if start is None:
            start = match.start(kind)
        position = match.end()
        if kind == "name" and token == "endmodule" and not tokens:
            yield start, [(kind, token)]
            start = None
        elif kind == "symbol" and token == ";":
            yield start, tokens
            tokens = []
            start = None
        else:
            tokens.append((kind, token))
    if tokens:
        raise ReadError(f"line {line_at(text, start)}: statement without ';' at the end of the file")


def count_verilog(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = blank_comments(handle.read())

    modules = []
    cells = Counter()
    for start, tokens in statements(text):
        kinds = [kind for kind, _ in tokens]
        words = [token for _, token in tokens]
        if not tokens:
            raise ReadError(f"line {line_at(text, start)}: empty statement")
        first = words[0]
        if first == "module":
            modules.append(words[1] if len(words) > 1 else "?")
        elif first == "endmodule":
            pass
        elif first in DECLARATIONS or first == "assign":
            pass
        elif (
            kinds[0] == "name"
            and len(tokens) >= 4
            and kinds[1] in ("name", "escaped")
            and words[2] == "("
            and words[-1] == ")"
        ):
            cells[first] += 1
        elif kinds[0] == "name" and len(tokens) >= 3 and words[1] == "#":
            raise ReadError(f"line {line_at(text, start)}: instance of {first} with parameters")
        else:
            raise ReadError(f"line {line_at(text, start)}: cannot read statement {' '.join(words[:6])} ...")

    if len(modules) != 1:
        raise ReadError(f"{len(modules)} modules, a flat netlist of one module expected")
    return cells


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def count_def(path):
    cells = Counter()
    declared = None
    listed = 0
    inside = False
    entry = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;$", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if entry is None:
                match = re.match(r"-\s+(\S+)\s+(\S+)", line)
                if not match:
                    raise ReadError(f"line {number}: cannot read component {line[:60]!r}")
                entry = match.group(2)
            elif not line.startswith("+") and line != ";":
                raise ReadError(f"line {number}: cannot read component {line[:60]!r}")
            if line.endswith(";"):
                cells[entry] += 1
                listed += 1
                entry = None
    if declared is None:
        raise ReadError("no COMPONENTS section")
    if inside:
        raise ReadError("COMPONENTS section without END COMPONENTS")
    if listed != declared:
        raise ReadError(f"COMPONENTS declares {declared} and lists {listed}")
    return cells


# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("file", help="flat gate netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent (25)")
    parser.add_argument("--planned", type=float, help="planned SLVT share in percent, reported")
    parser.add_argument("--plan-fails", action="store_true", help="a share above the plan fails")
    args = parser.parse_args()

    try:
        if args.file.endswith(".def"):
            cells = count_def(args.file)
        else:
            cells = count_verilog(args.file)
    except OSError as error:
        print(f"VT-CHECK: FAIL: {error.strerror}: {args.file}")
        return 1
    except ReadError as error:
        print(f"VT-CHECK: FAIL: {args.file}: {error}")
        return 1

    standard = Counter()
    physical = 0
    other = Counter()
    for cell, count in cells.items():
        if not STANDARD_CELL.search(cell):
            other[cell] += count
        elif PHYSICAL_CELL.match(cell):
            physical += count
        else:
            standard[cell] += count

    total = sum(standard.values())
    slvt = sum(count for cell, count in standard.items() if SLVT_CELL.search(cell))
    print(f"file          {args.file}")
    print(f"standard      {total}")
    print(f"slvt          {slvt}")
    print(f"other         {sum(other.values())} ({', '.join(sorted(other)) or 'none'})")
    if physical:
        print(f"physical      {physical} (left out)")
    if total == 0:
        print("VT-CHECK: FAIL: no standard-cell instance")
        return 1

    share = 100.0 * slvt / total
    print(f"slvt_pct      {share:.2f}")
    print(f"limit_pct     {args.limit:.2f}")
    if args.planned is not None:
        print(f"planned_pct   {args.planned:.2f}")
        if share <= args.planned:
            print(f"VT-CHECK: planned share met: {share:.2f}% within {args.planned:.2f}%")
        elif args.plan_fails:
            print(f"VT-CHECK: FAIL: SLVT share {share:.2f}% above the planned {args.planned:.2f}%")
            return 1
        else:
            print(f"VT-CHECK: planned share missed: {share:.2f}% above {args.planned:.2f}%, reported only")
    if share > args.limit:
        print(f"VT-CHECK: FAIL: SLVT share {share:.2f}% above {args.limit:.2f}%")
        return 1
    print(f"VT-CHECK: PASS: SLVT share {share:.2f}% within {args.limit:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
