#!/bin/bash
# ============================================================================
# random_start.sh : Bench runs from random two-state starts of the RTL
# ============================================================================
# Usage: random_start.sh --rtl FILES.f --out DIR --tests "T ..."
#                        --seeds A-B --jobs N --timeout S [--sources DIR]
#                        [--period NS] [--defines "-DNAME=VALUE ..."] [--top MODULE]
# Each test runs once for each seed S from A to B, with every register of
# the level's top module (joigny_te unless named) drawn two-state from S. The bench and model are those of tb/ and
# model/ in DIR, by default the project's own as they stand. The defines
# size the level (none for joigny_te) and reach the RTL and the bench alike.
# Prints one line for each failing run and a count; exits 1 unless every
# run ends in BENCH PASS with exit 0.

set -u
rtl=""; out=""; tests=""; seeds=""; jobs=4; limit=600; sources=.; period=0.5333; defines=""; top=joigny_te
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)     rtl=$2; shift 2 ;;
        --out)     out=$2; shift 2 ;;
        --tests)   tests=$2; shift 2 ;;
        --seeds)   seeds=$2; shift 2 ;;
        --jobs)    jobs=$2; shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        --sources) sources=$2; shift 2 ;;
        --period)  period=$2; shift 2 ;;
        --defines) defines=$2; shift 2 ;;
        --top)     top=$2; shift 2 ;;
        *) echo "random_start: FAIL: unknown argument $1"; exit 1 ;;
    esac
done
for value in "$rtl" "$out" "$tests" "$seeds"; do
    [ -n "$value" ] || { echo "random_start: FAIL: missing argument"; exit 1; }
done
[[ "$seeds" =~ ^([0-9]+)-([0-9]+)$ ]] || { echo "random_start: FAIL: seeds $seeds, expected A-B"; exit 1; }
first=${BASH_REMATCH[1]}; last=${BASH_REMATCH[2]}
[[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "random_start: FAIL: period $period, expected ns such as 0.5333"; exit 1; }
for define in $defines; do
    [[ "$define" =~ ^-D[A-Za-z_][A-Za-z0-9_]*(=[A-Za-z0-9_.]+)?$ ]] \
        || { echo "random_start: FAIL: define $define, expected -DNAME or -DNAME=VALUE"; exit 1; }
done
command -v poppy > /dev/null || { echo "random_start: FAIL: poppy not on PATH"; exit 1; }

# Bench list
root=$(pwd)
rm -rf "$out"
mkdir -p "$out/bench" "$out/runs"
for file in model/te_model_pkg.sv tb/models/fakeregfile_128x64.sv tb/te_tb_pkg.sv tb/joigny_te_tb.sv; do
    [ -f "$sources/$file" ] || { echo "random_start: FAIL: no $sources/$file"; exit 1; }
    (cd "$sources" && echo "$(pwd)/$file")
done > "$out/bench/files.f"

# Runs
for test in $tests; do
    for seed in $(seq "$first" "$last"); do
        echo "$test $seed"
    done
done > "$out/runs.txt"
expected=$(wc -l < "$out/runs.txt")
echo "random_start: $expected runs ($tests; seeds $first to $last) on $rtl at $period ns${defines:+ with $defines}, logs in $out/runs"
xargs -P "$jobs" -L 1 bash -c '
    log="'"$out"'/runs/$0.$1.log"
    timeout '"$limit"' poppy sim '"$defines"' -f '"$rtl"' -f '"$out"'/bench/files.f tb/models/ICGx1_ASAP7_75t_L.sv \
        --top joigny_te_tb --timescale 1ns/1ps --seed $1 --threads 1 \
        --two-state=random:$1 --two-state-module '"$top"' +test=$0 +seed=1 +period_ns='"$period"' > "$log" 2>&1
    echo "$0 $1 $?"' < "$out/runs.txt" > "$out/status.txt"

# Verdict
passed=0; failed=0
while read -r test seed status; do
    log="$out/runs/$test.$seed.log"
    if [ "$status" -eq 124 ]; then
        why="time-out after $limit s"
    elif [ "$status" -gt 128 ]; then
        why="killed by signal $((status - 128))"
    elif ! grep -q "^run $test seed" "$log"; then
        why="did not start: $(tail -1 "$log")"
    elif grep -q "ProcAssertFail\|assertion failed" "$log"; then
        why="$(grep -m 1 -A 1 "ProcAssertFail\|assertion failed" "$log" | tr -s ' \n' ' ')"
    elif [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$log" || [ "$(tail -1 "$log")" != "BENCH PASS" ]; then
        why="exit $status: $(grep -m 1 "^ERROR" "$log") $(grep -m 1 "BENCH FAIL" "$log")"
    else
        passed=$((passed + 1)); continue
    fi
    echo "random_start: +test=$test seed $seed: $why"
    failed=$((failed + 1))
done < "$out/status.txt"
counted=$((passed + failed))
if [ "$counted" -ne "$expected" ]; then
    echo "random_start: FAIL: $counted of $expected runs reported"; exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "random_start: FAIL: $failed of $expected runs failed"; exit 1
fi
echo "random_start: PASS: $passed of $expected runs from random starts end in BENCH PASS with no failed assertion"
