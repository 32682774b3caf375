#!/usr/bin/env python3
# ============================================================================
# level_settings.py : Make settings of a level from its design file
# ============================================================================
"""Prints the defines (NAME=VALUE words), the top module or the first
clock's period in ns of a design file, for the Makefile."""

import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("defines", "top", "period"):
    sys.exit("usage: level_settings.py DESIGN.json defines|top|period")

with open(sys.argv[1]) as handle:
    design = json.load(handle)

if sys.argv[2] == "defines":
    print(" ".join(f"{name}={value}" for name, value in (design.get("defines") or {}).items()))
elif sys.argv[2] == "top":
    print(design["top"])
else:
    print(f"{design['clocks'][0]['period_ns']:g}")
