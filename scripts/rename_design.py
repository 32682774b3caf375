#!/usr/bin/env python3
# ============================================================================
# rename_design.py : Design name of a DEF or GDS replaced
# ============================================================================
"""Writes a copy of a DEF or GDS file with the design name FROM replaced by
TO and nothing else changed, so that two layouts that differ only in their
name compare byte for byte. In a DEF only the DESIGN statement is replaced.
In a GDS only the STRNAME of the top cell and any SNAME that places it are
replaced, with the record length and padding of the new name. Exits 1 when
the name is not found exactly once where it must be, or the file cannot be
parsed."""

import argparse
import re
import struct
import sys

# GDS record types
LIBNAME = 0x02
STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04


def fail(message):
    sys.exit(f"rename_design: FAIL: {message}")


def rename_def(text, old, new):
    pattern = re.compile(rb"^DESIGN (\S+) ;$", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{len(found)} DESIGN statements")
    if found[0] != old.encode():
        fail(f"DESIGN is {found[0].decode()}, not {old}")
    return pattern.sub(b"DESIGN " + new.encode() + b" ;", text), 1


def string_record(record_type, name):
    body = name.encode()
    if len(body) % 2:
        body += b"\0"
    return struct.pack(">HBB", 4 + len(body), record_type, 6) + body


def rename_gds(data, old, new):
    output = bytearray()
    position = 0
    structures = 0
    references = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            fail(f"truncated record header at byte {position}")
        length, record_type, data_type = struct.unpack(">HBB", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail(f"record of {length} bytes at byte {position}")
        record = data[position:position + length]
        if record_type in (STRNAME, SNAME):
            name = record[4:].rstrip(b"\0").decode()
            if name == old:
                record = string_record(record_type, new)
                if record_type == STRNAME:
                    structures += 1
                else:
                    references += 1
        output += record
        position += length
        if record_type == ENDLIB:
            ended = True
            output += data[position:]
            break
    if not ended:
        fail("no ENDLIB record")
    if structures != 1:
        fail(f"{structures} structures named {old}")
    return bytes(output), structures + references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="old", required=True)
    parser.add_argument("--to", dest="new", required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        data = open(arguments.input, "rb").read()
    except OSError as error:
        fail(f"cannot read {arguments.input}: {error.strerror}")

    if arguments.input.endswith(".def"):
        renamed, count = rename_def(data, arguments.old, arguments.new)
    elif arguments.input.endswith(".gds"):
        renamed, count = rename_gds(data, arguments.old, arguments.new)
    else:
        fail(f"{arguments.input} is neither .def nor .gds")

    with open(arguments.output, "wb") as handle:
        handle.write(renamed)
    print(f"rename_design: {arguments.input}: {count} name records {arguments.old} -> {arguments.new}, "
          f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
