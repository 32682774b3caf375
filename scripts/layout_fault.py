#!/usr/bin/env python3
# ============================================================================
# layout_fault.py : One-shape change of a DEF or GDS
# ============================================================================
"""Writes a copy of a DEF with its first placed component moved one
placement site (54 nm) to the east, or of a GDS with the first point of its
first shape moved 1 nm, for the fail-once run of the geometry comparison."""

import re
import struct
import sys

XY = 0x10


def fail(message):
    sys.exit(f"layout_fault: FAIL: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: layout_fault.py IN.def|IN.gds OUT")
    source, target = sys.argv[1:]
    data = open(source, "rb").read()

    if source.endswith(".def"):
        pattern = re.compile(rb"\+ PLACED \( (-?\d+) (-?\d+) \)")
        match = pattern.search(data)
        if not match:
            fail(f"no placed component in {source}")
        moved = b"+ PLACED ( %d %s )" % (int(match.group(1)) + 54, match.group(2))
        data = data[:match.start()] + moved + data[match.end():]
        print(f"layout_fault: {source}: {match.group(0).decode()} -> {moved.decode()}")
    elif source.endswith(".gds"):
        position = 0
        while position + 4 <= len(data):
            length, record_type, _ = struct.unpack(">HBB", data[position:position + 4])
            if length < 4:
                fail(f"record of {length} bytes at byte {position}")
            if record_type == XY:
                x = struct.unpack(">i", data[position + 4:position + 8])[0]
                data = data[:position + 4] + struct.pack(">i", x + 1) + data[position + 8:]
                print(f"layout_fault: {source}: first point x {x} -> {x + 1}")
                break
            position += length
        else:
            fail(f"no XY record in {source}")
    else:
        fail(f"{source} is neither .def nor .gds")

    with open(target, "wb") as handle:
        handle.write(data)


if __name__ == "__main__":
    main()
