#!/usr/bin/env python3
# ============================================================================
# check_names.py : level name in every hand-off view
# ============================================================================
import argparse
import os
import re
import sys

COMMENT_C = re.compile(r"/\*.*?\*/", re.DOTALL)
COMMENT_LINE = re.compile(r"//[^\n]*")
IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"^\s*module\s+" + IDENTIFIER, re.MULTILINE)
# Type, optional parameters, instance name, open parenthesis
INSTANCE = re.compile(r"^\s*" + IDENTIFIER + r"\s+(?:#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*\(",
                      re.MULTILINE | re.DOTALL)


class Unparsed(Exception):
    pass


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def unquote(name):
    return name.strip().strip('"').strip("{}")


# ----------------------------------------------------------------------------
# Readers, each giving the names it found for one item
# ----------------------------------------------------------------------------
def gds_top_cells(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


def lef_names(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
    foreign = re.findall(r"^\s*FOREIGN\s+(\S+)", text, re.MULTILINE)
    if not macros and "END LIBRARY" not in text:
        raise Unparsed("no MACRO and no END LIBRARY")
    return macros, foreign


def liberty_names(path):
    text = COMMENT_C.sub("", read_text(path))
    libraries = re.findall(r"^\s*library\s*\(\s*([^)]*?)\s*\)\s*\{", text, re.MULTILINE)
    cells = re.findall(r"^\s*cell\s*\(\s*([^)]*?)\s*\)\s*\{", text, re.MULTILINE)
    if not libraries:
        raise Unparsed("no library group")
    return [unquote(name) for name in libraries], [unquote(name) for name in cells]


# Modules that no other module of the file instantiates
def netlist_tops(path):
    text = COMMENT_LINE.sub("", COMMENT_C.sub("", read_text(path)))
    modules = MODULE.findall(text)
    if not modules:
        raise Unparsed("no module")
    defined = set(modules)
    instantiated = set()
    for match in INSTANCE.finditer(text):
        if match.group(1) in defined:
            instantiated.add(match.group(1))
    return [name for name in modules if name not in instantiated]


# The header ends where the first section of the body starts
def header_names(path, pattern, end):
    found = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if end.match(line):
                break
            match = pattern.match(line)
            if match:
                found.append(unquote(match.group(1)))
    return found


def def_designs(path):
    return header_names(path, re.compile(r"^\s*DESIGN\s+(\S+)\s*;"),
                        re.compile(r"^\s*(COMPONENTS|NETS|PINS|SPECIALNETS)\b"))


def spef_designs(path):
    return header_names(path, re.compile(r"^\*DESIGN\s+(.+?)\s*$"),
                        re.compile(r"^\*(NAME_MAP|PORTS|D_NET|R_NET)\b"))


def sdc_designs(path):
    text = read_text(path)
    return [unquote(name) for name in
            re.findall(r"^\s*current_design\s+(\S+)", text, re.MULTILINE)]


# ----------------------------------------------------------------------------
# Items of one level
# ----------------------------------------------------------------------------
def level_items(level, views, def_file):
    def view(suffix):
        return os.path.join(views, level + suffix)

    items = []

    def add(item, path, wanted, reader):
        items.append((item, path, wanted, reader))

    add("gds_top", view(".gds"), level, lambda path: gds_top_cells(path))
    add("lef_macro", view(".lef"), level, lambda path: lef_names(path)[0])
    add("lef_foreign", view(".lef"), level, lambda path: lef_names(path)[1])
    for corner in ("slow", "fast"):
        add("lib_library", view(f"_{corner}.lib"), f"{level}_{corner}",
            lambda path: liberty_names(path)[0])
        add("lib_cell", view(f"_{corner}.lib"), level, lambda path: liberty_names(path)[1])
    add("netlist_top", view(".v"), level, netlist_tops)
    add("def_design", def_file, level, def_designs)
    for corner in ("slow", "fast"):
        add("spef_design", view(f"_{corner}.spef"), level, spef_designs)
    for mode in ("func", "shift", "capture"):
        add("sdc_design", view(f"_{mode}.sdc"), level, sdc_designs)
    return items


def check_level(level, views, def_file, cache):
    results = []
    for item, path, wanted, reader in level_items(level, views, def_file):
        key = (item, path)
        if key not in cache:
            if not os.path.isfile(path):
                cache[key] = (None, "missing file")
            else:
                try:
                    cache[key] = (reader(path), "")
                except Unparsed as error:
                    cache[key] = (None, f"unparsed: {error}")
                except Exception as error:
                    cache[key] = (None, f"unparsed: {type(error).__name__}: {error}")
        found, problem = cache[key]
        if found is None:
            passed = False
            shown = f"({problem})"
        elif not found:
            passed = False
            shown = "(none found)"
        else:
            # Exactly one name, and the whole of it: a prefix or a second
            # cell, macro or top module is a failure
            passed = len(found) == 1 and found[0] == wanted
            shown = " ".join(found)
        results.append((item, path, wanted, found, passed, shown))
    return results


def print_results(level, results):
    for item, path, wanted, found, passed, shown in results:
        print(f"{'ok' if passed else 'FAIL':4s}  {level:15s} {item:12s} "
              f"{os.path.basename(path):26s} want {wanted:22s} found {shown}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "VIEWS", "DEF"),
                        help="level name, hand-off folder and routed DEF")
    arguments = parser.parse_args()

    failed = 0
    cache = {}
    checked = []
    for level, views, def_file in arguments.level:
        print(f"Names of {level} in {views}, DEF {def_file}")
        results = check_level(level, views, def_file, cache)
        print_results(level, results)
        misses = sum(1 for result in results if not result[4])
        verdict = "PASS" if misses == 0 else "FAIL"
        print(f"NAMES {verdict}: {level}, {len(results) - misses} of {len(results)} items "
              f"name {level} exactly")
        failed += misses
        checked.append((level, results))

    # Two levels must differ in name and in every name their views hold
    if len(checked) == 2:
        (first, first_results), (second, second_results) = checked
        print(f"Names of {first} against {second}")
        same = []
        if first == second:
            same.append("level names")
        for one, other in zip(first_results, second_results):
            if one[3] and other[3] and set(one[3]) & set(other[3]):
                same.append(f"{one[0]} {os.path.basename(one[1])} and "
                            f"{os.path.basename(other[1])}: {' '.join(sorted(set(one[3]) & set(other[3])))}")
        for entry in same:
            print(f"FAIL  both levels   same name in {entry}")
        verdict = "PASS" if not same else "FAIL"
        print(f"NAMES {verdict}: {first} and {second} share {len(same)} names")
        failed += len(same)
    elif len(checked) > 2:
        print("NAMES FAIL: at most two levels are compared")
        failed += 1

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
