#!/usr/bin/env bash
# ============================================================================
# gate_mutants.sh : Checks against mutants of the clock gate enables
# ============================================================================
set -u
cd "$(dirname "$0")/.."

OUT=${OUT:-build/gate_mutants}
JOBS=${JOBS:-2}
SLOTS=${SLOTS:-3}
SOURCE=$OUT/source
CONFIG=$OUT/joigny_te.toml

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# The anchor stands on exactly one line of the file and opens the gate's
# instance or its generate block. The enable text must stand on exactly one
# line between the anchor and the end of the instance. Generated gates share
# their enable text, so one mutant changes every gate of the block.
gates=() gate_files=() anchors=() enables=() unreset=() counts=()
gate() {
  gates+=("$1") gate_files+=("$2") anchors+=("$3") enables+=("$4") unreset+=("$5") counts+=("$6")
}

gate shadow_global  rtl/te_shadow.sv      "te_clock_gate u_global_gate ("      "(load_enable)"   "(copy)" 1
gate shadow_group   rtl/te_shadow.sv      "begin : g_group"                    "(load_enable)"   "(copy)" 4
gate sync_period    rtl/te_regs.sv        "te_clock_gate u_sync_period_gate (" \
  "((global_write && access_addr[2:0] == 3'd3) || !ahb_rst_n)" "((global_write && access_addr[2:0] == 3'd3))" 1
gate idle_timeout   rtl/te_regs.sv        "te_clock_gate u_idle_timeout_gate (" \
  "((global_write && access_addr[2:0] == 3'd5) || !ahb_rst_n)" "((global_write && access_addr[2:0] == 3'd5))" 1
gate comparator_word rtl/te_regs.sv       "begin : g_word" \
  "((selected && comparator_field == 3'(field)) || !ahb_rst_n)" "((selected && comparator_field == 3'(field)))" 64
gate lane_copy      rtl/te_lane_pc.sv     "begin : g_copy"                     "(trace_window)"  "" 4
gate lane_bundle    rtl/te_lane_pc.sv     "te_clock_gate u_bundle_gate ("      "(trace_window)"  "" 1
gate filter_group   rtl/te_filter.sv      "begin : g_group"                    "(configuration.trace_en)" "" 4
gate fields_c6      rtl/te_filter.sv      "te_clock_gate u_fields_c6_gate ("   "(configuration.trace_en)" "" 1
gate fields_c7      rtl/te_filter.sv      "te_clock_gate u_fields_c7_gate ("   "(enabled_c6)"    "" 1
gate record         rtl/te_packetizer.sv  "te_clock_gate u_record_gate ("      "(emitted)"       "" 1
gate fields_c10     rtl/te_byte_queue.sv  "te_clock_gate u_fields_c10_gate ("  "(pkt_valid)"     "" 1
gate queue_row      rtl/te_byte_queue.sv  "begin : g_row"                      "(s10_valid)"     "" 5
gate transfer_half  rtl/te_byte_queue.sv  "begin : g_half"                     "(phase_advance && (half == 1'(h)))" "" 2
gate atb_head       rtl/te_atb.sv         "te_clock_gate u_head_gate ("        "(head_load)"     "" 1
gate atb_tail       rtl/te_atb.sv         "te_clock_gate u_tail_gate ("        "(tail_load)"     "" 1

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
names=() files=() mutant_anchors=() olds=() news=() kinds=() shared=()
mutant() {
  names+=("$1") files+=("$2") mutant_anchors+=("$3") olds+=("$4") news+=("$5") kinds+=("$6") shared+=("$7")
}

for index in "${!gates[@]}"; do
  name=${gates[$index]} file=${gate_files[$index]} anchor=${anchors[$index]} enable=${enables[$index]}
  mutant "${name}_held0"    "$file" "$anchor" "$enable" "(1'b0)"       held0    "${counts[$index]}"
  mutant "${name}_inverted" "$file" "$anchor" "$enable" "(!$enable)"   inverted "${counts[$index]}"
  if [ -n "${unreset[$index]}" ]; then
    mutant "${name}_unreset" "$file" "$anchor" "$enable" "${unreset[$index]}" unreset "${counts[$index]}"
  fi
  mutant "${name}_held1"    "$file" "$anchor" "$enable" "(1'b1)"       held1    "${counts[$index]}"
done

# Names on the command line select mutants
selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
  selected=("${names[@]}")
fi
for name in "${selected[@]}"; do
  [[ " ${names[*]} " == *" $name "* ]] || { echo "FAIL no mutant named $name"; exit 1; }
done

# ----------------------------------------------------------------------------
# Copy of the working tree
# ----------------------------------------------------------------------------
# Every mutant starts from one copy of rtl/, taken once, so a change to the
# working tree during the runs reaches none of them
mkdir -p "$OUT"
rm -rf "$SOURCE"
mkdir -p "$SOURCE"
cp -r rtl tb model design.json "$SOURCE/" || { echo "FAIL copy of the working tree"; exit 1; }
commit=$(git rev-parse --short HEAD)
{
  echo "commit $commit"
  git diff --stat -- rtl
  git status --short -- rtl
} > "$OUT/rtl_state.txt"
echo "source: rtl/ of the working tree on commit $commit, $(git diff --stat -- rtl | tail -1 | sed 's/^ *//' | grep . || echo 'no uncommitted change')"

# File lists and the design description point into the copy, relative to
# the project's root
copy_source() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$SOURCE/rtl" "$SOURCE/tb" "$SOURCE/model" "$copy/" || return 1
  sed -i -e "s%^\(rtl\|tb\|model\)/%$copy/\1/%" "$copy/rtl/files.f" "$copy/tb/files.f"
  sed -e "s%\"\(rtl\|tb\|model\)/%\"$copy/\1/%g" "$SOURCE/design.json" > "$copy/design.json"
  grep -q "\"$copy/rtl/" "$copy/design.json" && grep -q "^$copy/rtl/" "$copy/rtl/files.f" &&
    ! grep -q "\"\(rtl\|tb\|model\)/" "$copy/design.json" &&
    ! grep -q "^\(rtl\|tb\|model\)/" "$copy/rtl/files.f" "$copy/tb/files.f"
}

# One sed on the line that holds the enable inside the anchored instance,
# then a check that the copy differs from the source on that line alone
mutate() {
  local copy=$1 file=$2 anchor=$3 old=$4 new=$5
  local count start end line pattern replacement difference
  [ -f "$SOURCE/$file" ] || { reason="no file $SOURCE/$file"; return 1; }
  count=$(grep -cF -e "$anchor" "$SOURCE/$file")
  [ "$count" = 1 ] || { reason="anchor '$anchor' stands on $count lines of $file"; return 1; }
  start=$(grep -nF -e "$anchor" "$SOURCE/$file" | cut -d: -f1)
  end=$(awk -v start="$start" 'NR >= start && /^[[:space:]]*\);/ { print NR; exit }' "$SOURCE/$file")
  [ -n "$end" ] || { reason="no end of the instance after line $start of $file"; return 1; }
  count=$(sed -n "${start},${end}p" "$SOURCE/$file" | grep -cF -e "$old")
  [ "$count" = 1 ] || { reason="'$old' stands on $count lines of $file:$start-$end"; return 1; }
  line=$((start - 1 + $(sed -n "${start},${end}p" "$SOURCE/$file" | grep -nF -e "$old" | cut -d: -f1)))
  pattern=$(printf '%s' "$old" | sed 's/[][\.*^$%]/\\&/g')
  replacement=$(printf '%s' "$new" | sed 's/[\&%]/\\&/g')
  sed -i "${line}s%$pattern%$replacement%" "$copy/$file"
  difference=$(diff "$SOURCE/$file" "$copy/$file" | grep -v '^[<>-]')
  [ "$difference" = "${line}c${line}" ] ||
    { reason="the sed left '${difference:-no change}' in $file, not line $line alone"; return 1; }
  place=$file:$line
}

# Every copy is made before the first run, so a stale mutant stops the
# script in seconds
declare -A places
failed=0
copy_source "$OUT/unmutated/src" || { echo "FAIL unmutated: copy of $SOURCE"; exit 1; }
for index in "${!names[@]}"; do
  name=${names[$index]}
  [[ " ${selected[*]} " == *" $name "* ]] || continue
  reason="" place=""
  if ! copy_source "$OUT/$name/src"; then
    echo "FAIL $name: copy of $SOURCE"
    failed=1
  elif ! mutate "$OUT/$name/src" "${files[$index]}" "${mutant_anchors[$index]}" "${olds[$index]}" "${news[$index]}"; then
    echo "FAIL $name: $reason"
    failed=1
  else
    places[$name]=$place
    echo "$name: $place, $(sed -n "${place#*:}p" "$OUT/$name/src/${files[$index]}" | sed 's/^ *//')"
  fi
done
[ "$failed" = 0 ] || exit 1

# Sign-off configuration with the design description of a copy
sed -e 's%^design  = "design.json"$%design  = "$src/design.json"%' \
    -e 's%^build = "build/joigny_te"$%&\nsrc   = "."%' signoff/joigny_te.toml > "$CONFIG"
grep -q '^design  = "$src/design.json"$' "$CONFIG" && grep -q '^src   = "."$' "$CONFIG" ||
  { echo "FAIL $CONFIG: no design line or [vars] to point at a copy"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run gives "survived", "caught RUNS" or "error REASON". A run that
# fails without the bench's own FAIL line (a crash, a time-out) is an error.
run_bench() {
  local name=$1 status
  signoff run "$CONFIG" --only design,bench -D src="$OUT/$name/src" -j "$JOBS" \
    --out "$OUT/$name/signoff" > "$OUT/$name/signoff.log" 2>&1
  status=$?
  python3 - "$OUT/$name/signoff/report.json" "$status" <<'EOF'
import json, sys

path, status = sys.argv[1], int(sys.argv[2])

def judge():
    try:
        report = json.load(open(path))
        verdict, checks = report["verdict"], report["checks"]
    except (OSError, ValueError, KeyError) as problem:
        return f"error no readable report ({problem.__class__.__name__}), exit {status}"
    if {"PARTIAL": 0, "FAIL": 1}.get(verdict) != status:
        return f"error verdict {verdict} with exit {status}"
    design, bench = checks.get("design", {}), checks.get("bench", {})
    if design.get("status") != "pass":
        return f"error design check {design.get('status', 'not run')}"
    runs = [item for item in bench.get("items", []) if item["name"].startswith("run/")]
    others = [item for item in bench.get("items", []) if not item["name"].startswith("run/") and item["status"] != "pass"]
    if bench.get("status") not in ("pass", "fail") or not runs:
        return f"error bench check {bench.get('status', 'not run')} with {len(runs)} runs"
    if others:
        return f"error bench item {others[0]['name']}: {others[0].get('text', '')[:120]}"
    failing = [item for item in runs if item["status"] != "pass"]
    broken = [item for item in failing if not item.get("text", "").startswith("BENCH FAIL")]
    if broken:
        return f"error {broken[0]['name']}: {broken[0].get('text', '')[:120]}"
    if (bench["status"] == "pass") != (not failing):
        return f"error bench check {bench['status']} with {len(failing)} failing runs"
    names = [item["name"].removeprefix("run/test=").replace(",", " ") for item in failing]
    return f"caught {', '.join(names)}" if failing else "survived"

print(judge())
EOF
}

# Four-state run of the resets test; a bench failure, an unknown control
# output or a failed assertion of the design catches the mutant
run_xcheck() {
  local name=$1 log=$OUT/$1/checks/xcheck.log
  make --no-print-directory xcheck XCHECK_RTL_LIST="$OUT/$name/src/rtl/files.f" \
    CHECKS_DIR="$OUT/$name/checks" THREADS="$JOBS" > "$OUT/$name/xcheck.out" 2>&1
  if grep -q "^xcheck: PASS" "$OUT/$name/xcheck.out"; then
    echo survived
  elif grep -q "time-out\|killed by signal\|cannot read\|did not start" "$OUT/$name/xcheck.out"; then
    echo "error $(grep -m 1 'xcheck: FAIL' "$OUT/$name/xcheck.out" | sed 's/^xcheck: FAIL: //')"
  elif grep -q "BENCH FAIL\|^ERROR.*unknown\|[Aa]ssert" "$log"; then
    echo "caught xcheck"
  else
    echo "error $(grep -m 1 'xcheck: FAIL' "$OUT/$name/xcheck.out" | sed 's/^xcheck: FAIL: //')"
  fi
}

# Activity monitor on the workload, filter and sync runs; only a broken
# bound catches the mutant
run_activity() {
  local name=$1 dir=$OUT/$1/activity runs
  make --no-print-directory gate_activity GATE_RTL_LIST="$OUT/$name/src/rtl/files.f" \
    GATE_DIR="$dir" THREADS="$JOBS" > "$OUT/$name/activity.out" 2>&1
  if grep -q "^gate_activity: PASS" "$OUT/$name/activity.out"; then
    echo survived
    return
  fi
  runs=$(grep -l "GATE BOUND" "$dir"/*.log 2>/dev/null | xargs -r -n 1 basename | sed 's/\.log$//' | paste -sd, - | sed 's/,/, /g')
  if grep -q "time-out\|killed by signal\|cannot read\|did not start\|table rows" "$OUT/$name/activity.out"; then
    echo "error $(grep -m 1 'gate_activity: FAIL' "$OUT/$name/activity.out" | sed 's/^gate_activity: FAIL: //')"
  elif [ -n "$runs" ]; then
    echo "caught gate_activity $runs"
  else
    echo survived
  fi
}

# A mutant that fails the bench or the four-state run is caught; both run
judge_mutant() {
  local name=$1 kind=$2 bench xcheck
  if [ "$kind" = held1 ]; then
    run_activity "$name" > "$OUT/$name/result"
    return
  fi
  bench=$(run_bench "$name")
  xcheck=$(run_xcheck "$name")
  case "$bench|$xcheck" in
    caught*"|caught"*) echo "caught bench ${bench#caught }; xcheck" ;;
    caught*)           echo "caught bench ${bench#caught }" ;;
    *"|caught"*)       echo "caught xcheck (bench: $bench)" ;;
    error*|*"|error"*) echo "error bench: $bench; xcheck: $xcheck" ;;
    *)                 echo survived ;;
  esac > "$OUT/$name/result"
}

# Reference runs of the unmutated copy
started=$SECONDS
reference_bench=$(run_bench unmutated)
reference_xcheck=$(run_xcheck unmutated)
reference_activity=$(run_activity unmutated)
if [ "$reference_bench|$reference_xcheck|$reference_activity" != "survived|survived|survived" ]; then
  echo "FAIL unmutated: bench $reference_bench, xcheck $reference_xcheck, activity $reference_activity, logs in $OUT/unmutated"
  exit 1
fi
echo "unmutated: every bench run, the four-state run and the activity runs pass ($((SECONDS - started)) s)"

# SLOTS mutants at a time, each run with JOBS threads
for index in "${!names[@]}"; do
  name=${names[$index]}
  [ -n "${places[$name]+set}" ] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$SLOTS" ]; do
    wait -n
  done
  (
    started=$SECONDS
    judge_mutant "$name" "${kinds[$index]}"
    echo "$name: $(cat "$OUT/$name/result") ($((SECONDS - started)) s)"
  ) &
done
wait

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
TABLE=$OUT/gate_mutants.txt
survivors=0
errors=0
{
  echo "# Generated by scripts/gate_mutants.sh from rtl/ copied on commit $commit, changes as in $OUT/rtl_state.txt"
  echo "Unmutated copy: every bench run, the four-state run and the activity runs pass"
  echo
  printf '%-26s %5s %-27s %-64s %s\n' mutant gates file:line "changed text" result
  for index in "${!names[@]}"; do
    name=${names[$index]}
    [ -n "${places[$name]+set}" ] || continue
    result=$(cat "$OUT/$name/result" 2>/dev/null || echo "error no result")
    case $result in
      caught*)  ;;
      survived) survivors=$((survivors + 1)) ;;
      *)        errors=$((errors + 1)) ;;
    esac
    text=$(sed -n "${places[$name]#*:}p" "$OUT/$name/src/${files[$index]}" | sed 's/^ *//')
    printf '%-26s %5s %-27s %-64s %s\n' "$name" "${shared[$index]}" "${places[$name]}" "$text" "$result"
  done
  echo
  echo "Mutants ${#places[@]}, survivors $survivors, errors $errors"
} > "$TABLE"
cat "$TABLE"

if [ "$errors" -gt 0 ]; then
  echo "FAIL $errors mutants did not give a verdict, logs in $OUT/NAME"
  exit 1
fi
echo "PASS every mutant judged, $survivors survivors, table in $TABLE"
