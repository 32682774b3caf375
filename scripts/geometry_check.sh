#!/usr/bin/env bash
# ============================================================================
# geometry_check.sh : Renamed layout against a recorded checksum
# ============================================================================
# Usage: geometry_check.sh FROM TO LAYOUT RECORDED_PATH CHECKSUMS OUT_DIR
# LAYOUT (a .def or .gds) is renamed from FROM to TO and must then have the
# checksum that CHECKSUMS gives for RECORDED_PATH.

set -u
[ $# -eq 6 ] || { echo "geometry_check: FAIL: usage: geometry_check.sh FROM TO LAYOUT RECORDED_PATH CHECKSUMS OUT_DIR"; exit 1; }
from=$1; to=$2; layout=$3; recorded=$4; checksums=$5; out=$6

[ -r "$layout" ] || { echo "geometry_check: FAIL: cannot read $layout"; exit 1; }
[ -r "$checksums" ] || { echo "geometry_check: FAIL: cannot read $checksums"; exit 1; }
expected=$(awk -v path="$recorded" '$2 == path { print $1 }' "$checksums")
[ "$(printf '%s\n' "$expected" | grep -c .)" -eq 1 ] \
    || { echo "geometry_check: FAIL: $checksums has no single line for $recorded"; exit 1; }

mkdir -p "$out"
renamed=$out/$(basename "$layout")
python3 scripts/rename_design.py --from "$from" --to "$to" "$layout" "$renamed" || exit 1
found=$(md5sum < "$renamed" | cut -d' ' -f1)
if [ "$found" = "$expected" ]; then
    echo "geometry_check: PASS: $layout named $to is $recorded byte for byte ($found)"
else
    echo "geometry_check: FAIL: $layout named $to has md5 $found, $recorded has $expected"
    exit 1
fi
