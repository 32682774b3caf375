#!/bin/bash
# ============================================================================
# gatesim_starts.sh : One bench run from each of many random netlist starts
# ============================================================================
# Usage: gatesim_starts.sh BENCH TEST FIRST MINUTES JOBS OUT [PERIOD]
# BENCH is a gate-level bench binary that sign-off built (gatesim/synth/obj/
# bench in its folder). It runs from the project root as sign-off runs it,
# with +verilator+rand+reset+2 and +verilator+seed+S for S = FIRST, FIRST+1
# and on, JOBS at a time; no run starts after MINUTES. PERIOD is the core_clk
# period in ns of the level that BENCH was built for, by default joigny_te's
# 0.5333 (joigny_te_lite runs at 0.625). OUT/results.tsv gets a
# row for each seed: seed, exit status, verdict, time and text of the first
# ERROR line. The last line gives the count of runs and of failing runs.

set -u
[ $# -eq 6 ] || [ $# -eq 7 ] || { echo "usage: gatesim_starts.sh BENCH TEST FIRST MINUTES JOBS OUT [PERIOD]"; exit 1; }
bench=$1; test=$2; first=$3; minutes=$4; jobs=$5; out=$6; period=${7:-0.5333}
[[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "gatesim_starts: FAIL: period $period, expected ns such as 0.5333"; exit 1; }
[ -x "$bench" ] || { echo "gatesim_starts: FAIL: no bench binary $bench"; exit 1; }
mkdir -p "$out/runs"
: > "$out/results.tsv"

run_one() {
    local seed=$1 log="$out/runs/$seed.log" status verdict
    timeout 300 prlimit --fsize=50000000 --core=0 --stack=1000000000 "$bench" \
        +verilator+seed+$seed +test=$test +period_ns=$period +verilator+rand+reset+2 \
        +verilator+seed+$seed > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|^ERROR\|%Error" "$log"; then
        verdict=pass
    else
        verdict=fail
    fi
    printf "%s\t%s\t%s\t%s\n" "$seed" "$status" "$verdict" \
        "$(grep -m 1 "^ERROR\|%Error" "$log" | sed 's/^ERROR //')" >> "$out/results.tsv"
}

deadline=$(( $(date +%s) + minutes * 60 ))
seed=$first
while [ "$(date +%s)" -lt "$deadline" ]; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$seed" &
    seed=$((seed + 1))
done
wait
sort -n -o "$out/results.tsv" "$out/results.tsv"
runs=$(wc -l < "$out/results.tsv")
failing=$(awk -F'\t' '$3 != "pass"' "$out/results.tsv" | wc -l)
echo "gatesim_starts: +test=$test at $period ns, seeds $first to $((seed - 1)): $runs runs, $failing failing"
