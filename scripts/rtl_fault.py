#!/usr/bin/env python3
# ============================================================================
# rtl_fault.py : Copy of an RTL file with one changed line
# ============================================================================
"""Write a copy of an RTL file in which one piece of text is replaced.

Usage: rtl_fault.py FILE OLD NEW OUT [--instance NAME] [--list LIST --list-out OUT_LIST]
                    [--stage CLOCK [--stage-reset RESET_N]]

OLD must stand exactly once in FILE, or with --instance exactly once in the
connections of the instance NAME, from its name to the closing ");". OLD and
NEW lie on one line, and the copy must differ from FILE on that line alone.

With --stage, OLD is a one-bit signal and NEW a register stage on it: OLD
is replaced by NEW as a whole word, and the copy declares NEW as a register
on the rising edge of CLOCK that loads OLD, cleared while RESET_N is low
when it is given. The stage is placed ahead of the instance, or ahead of the
changed line, which must then stand at module level. The copy without these
lines must differ from FILE on the changed line alone.

With --list, the file list LIST is copied to OUT_LIST with the line that
names FILE pointing to OUT instead. FILE must be named on exactly one line.

Exits 1 when a count or a check fails, so that a stale fault stops the run.
"""

import argparse
import os
import re
import sys


class FaultError(Exception):
    pass


def instance_span(lines, name):
    """First and last line index of the connections of instance NAME."""
    pattern = re.compile(r"^\s*[A-Za-z_]\w*\s+(?:#\s*\(.*\)\s*)?" + re.escape(name) + r"\s*\(")
    starts = [index for index, line in enumerate(lines) if pattern.search(line)]
    if len(starts) != 1:
        raise FaultError(f"instance {name} opens on {len(starts)} lines")
    for index in range(starts[0], len(lines)):
        if re.match(r"^\s*\);", lines[index]):
            return starts[0], index
    raise FaultError(f"no end of instance {name} after line {starts[0] + 1}")


def stage_lines(indent, signal, stage, clock, reset):
    """Declaration and register of one more stage on a signal."""
    load = f"{stage} <= {signal};"
    if reset:
        body = [f"if (!{reset}) {stage} <= 1'b0;", f"else {load}"]
    else:
        body = [load]
    return ([f"{indent}// Fault: one more register stage on {signal}\n",
             f"{indent}logic {stage};\n",
             f"{indent}always_ff @(posedge {clock}) begin\n"]
            + [f"{indent}  {line}\n" for line in body]
            + [f"{indent}end\n", "\n"])


def fault_copy(source, old, new, instance, stage=None):
    with open(source) as handle:
        text = handle.read()
    lines = text.splitlines(keepends=True)

    # Where OLD may stand
    if instance:
        first, last = instance_span(lines, instance)
        place = f"instance {instance} (lines {first + 1} to {last + 1}) of {source}"
    else:
        first, last = 0, len(lines) - 1
        place = source

    if stage:
        for name in (old, new):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise FaultError(f"'{name}' is not a signal name")
        if re.search(r"\b" + re.escape(new) + r"\b", text):
            raise FaultError(f"'{new}' already stands in {source}")
        pattern = re.compile(r"\b" + re.escape(old) + r"\b")
    else:
        pattern = re.compile(re.escape(old))

    hits = [index for index in range(first, last + 1) if pattern.search(lines[index])]
    count = sum(len(pattern.findall(lines[index])) for index in hits)
    if count != 1:
        raise FaultError(f"'{old}' stands {count} times in {place}")
    line = hits[0]

    # Change and its check
    changed = list(lines)
    changed[line] = pattern.sub(lambda match: new, lines[line])
    differing = [index for index in range(len(lines)) if lines[index] != changed[index]]
    if differing != [line]:
        raise FaultError(f"the copy of {source} differs on lines {[index + 1 for index in differing]}")

    # Register stage ahead of the instance or the changed line
    if stage:
        clock, reset = stage
        anchor = first if instance else line
        indent = re.match(r"\s*", lines[anchor]).group(0)
        changed[anchor:anchor] = stage_lines(indent, old, new, clock, reset)
    return "".join(changed), line + 1


def list_copy(list_file, source, target):
    with open(list_file) as handle:
        lines = handle.read().splitlines(keepends=True)

    wanted = os.path.normpath(source)
    named = []
    for index, line in enumerate(lines):
        words = re.sub(r"(//|#).*$", "", line).split()
        for word in words:
            if os.path.normpath(word) == wanted:
                named.append((index, word))
    if len(named) != 1:
        raise FaultError(f"{source} is named {len(named)} times in {list_file}")

    index, word = named[0]
    lines[index] = lines[index].replace(word, target, 1)
    return "".join(lines)


def main(argv):
    parser = argparse.ArgumentParser(description="Copy of an RTL file with one changed line")
    parser.add_argument("source")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("target")
    parser.add_argument("--instance")
    parser.add_argument("--list")
    parser.add_argument("--list-out")
    parser.add_argument("--stage", metavar="CLOCK")
    parser.add_argument("--stage-reset", metavar="RESET_N")
    args = parser.parse_args(argv[1:])

    if "\n" in args.old or "\n" in args.new or args.old == args.new:
        sys.stderr.write("rtl_fault: OLD and NEW must differ and lie on one line\n")
        return 1
    if bool(args.list) != bool(args.list_out):
        sys.stderr.write("rtl_fault: --list and --list-out go together\n")
        return 1
    if args.stage_reset and not args.stage:
        sys.stderr.write("rtl_fault: --stage-reset needs --stage\n")
        return 1
    stage = (args.stage, args.stage_reset) if args.stage else None

    try:
        text, line = fault_copy(args.source, args.old, args.new, args.instance, stage)
        listed = list_copy(args.list, args.source, args.target) if args.list else None
    except (OSError, FaultError) as error:
        sys.stderr.write(f"rtl_fault: {error}\n")
        return 1

    # Outputs
    os.makedirs(os.path.dirname(args.target) or ".", exist_ok=True)
    with open(args.target, "w") as handle:
        handle.write(text)
    if listed is not None:
        os.makedirs(os.path.dirname(args.list_out) or ".", exist_ok=True)
        with open(args.list_out, "w") as handle:
            handle.write(listed)

    where = f" in {args.instance}" if args.instance else ""
    staged = f", one more stage on {args.stage}" if stage else ""
    print(f"rtl_fault: {args.source}:{line}{where}: '{args.old}' -> '{args.new}'{staged}, copy {args.target}"
          + (f", list {args.list_out}" if listed is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
