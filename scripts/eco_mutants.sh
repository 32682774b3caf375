#!/usr/bin/env bash
# ============================================================================
# eco_mutants.sh : Testbench against mutants of the overflow clear
# ============================================================================
set -u
cd "$(dirname "$0")/.."

SOURCE=${SOURCE:-build/joigny_te_eco/src}
OUT=${OUT:-build/eco_mutants}
JOBS=${JOBS:-3}
CONFIG=signoff/joigny_te_eco.toml

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each replaces text that must stand on exactly one line of its file
names=() files=() olds=() news=() changes=()
mutant() {
  names+=("$1") files+=("$2") olds+=("$3") news+=("$4") changes+=("$5")
}

mutant clear_never       rtl/te_packetizer.sv "overflow_clear && !clear_refused" "1'b0 && !clear_refused" \
  "clear input tied to 0 in the status update"
mutant refusal_ignored   rtl/te_packetizer.sv "overflow_clear && !clear_refused" "overflow_clear" \
  "clear applied inside the refusal window"
mutant window_endless    rtl/te_packetizer.sv "loss_age <= loss_age + 3'd1;" "loss_age <= loss_age;" \
  "loss_age stuck, window never ends"
mutant window_short      rtl/te_packetizer.sv "assign clear_refused = loss_age != 3'd7;" \
  "assign clear_refused = loss_age < 3'd3;" \
  "refusal window 3 cycles instead of 7"
mutant held_back_ignored rtl/te_packetizer.sv "= overflow_trigger || held_back;" "= overflow_trigger;" \
  "held_back dropped from trace_lost"
mutant loss_age_kept     rtl/te_packetizer.sv "loss_age <= 3'd0;" "loss_age <= loss_age;" \
  "a loss does not restart loss_age"
mutant clear_beats_loss  rtl/te_packetizer.sv "overflowed <= 1'b1;" \
  "overflowed <= !(overflow_clear && !clear_refused);" \
  "an applied clear wins over a loss at C"
mutant shadow_any_cycle  rtl/te_shadow.sv "overflow_clear_q <= copy && overflow_clear;" \
  "overflow_clear_q <= overflow_clear;" \
  "shadow takes the flag in every cycle"
mutant slave_any_address rtl/te_regs.sv \
  "overflow_clear_q <= global_select && (access_addr[2:0] == 3'd1) && write_data[1];" \
  "overflow_clear_q <= write_data[1];" \
  "bit 1 of a write to any address clears"
mutant slave_flag_kept   rtl/te_regs.sv \
  "overflow_clear_q <= global_select && (access_addr[2:0] == 3'd1) && write_data[1];" \
  "if (global_select && access_addr[2:0] == 3'd1) overflow_clear_q <= write_data[1];" \
  "flag rewritten by STATUS writes only"
mutant revision_zero     rtl/te_pkg.sv "REVISION = 4'd1;" "REVISION = 4'd0;" \
  "REVISION value 0"
mutant revision_bits     rtl/te_regs.sv "read_data[11:8] = REVISION;" "read_data[15:12] = REVISION;" \
  "REVISION read in bits 15:12"

# Names on the command line select mutants
selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
  selected=("${names[@]}")
fi
for name in "${selected[@]}"; do
  [[ " ${names[*]} " == *" $name "* ]] || { echo "FAIL no mutant named $name"; exit 1; }
done

# ----------------------------------------------------------------------------
# Copies of the sources
# ----------------------------------------------------------------------------
if [ "$SOURCE" = build/joigny_te_eco/src ]; then
  make --no-print-directory eco_src || { echo "FAIL make eco_src"; exit 1; }
fi
for file in design.json rtl/files.f tb/files.f; do
  [ -f "$SOURCE/$file" ] || { echo "FAIL no $SOURCE/$file"; exit 1; }
done

# File lists and the design description point into the copy, relative to
# the project's root, as in the patched copy itself
copy_source() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$SOURCE/rtl" "$SOURCE/tb" "$SOURCE/model" "$copy/" || return 1
  sed -i -e "s%^$SOURCE/%$copy/%" "$copy/rtl/files.f" "$copy/tb/files.f"
  sed -e "s%\"$SOURCE/%\"$copy/%g" "$SOURCE/design.json" > "$copy/design.json"
  grep -q "\"$copy/rtl/" "$copy/design.json" &&
    ! grep -q "$SOURCE/" "$copy/design.json" "$copy/rtl/files.f" "$copy/tb/files.f"
}

# One sed on the line that holds the text, then a check that the copy
# differs from the source on that line alone
mutate() {
  local copy=$1 file=$2 old=$3 new=$4
  local count line pattern replacement difference
  [ -f "$SOURCE/$file" ] || { reason="no file $SOURCE/$file"; return 1; }
  count=$(grep -cF -e "$old" "$SOURCE/$file")
  [ "$count" = 1 ] || { reason="'$old' stands on $count lines of $file"; return 1; }
  line=$(grep -nF -e "$old" "$SOURCE/$file" | cut -d: -f1)
  pattern=$(printf '%s' "$old" | sed 's/[][\.*^$%]/\\&/g')
  replacement=$(printf '%s' "$new" | sed 's/[\&%]/\\&/g')
  sed -i "${line}s%$pattern%$replacement%" "$copy/$file"
  difference=$(diff "$SOURCE/$file" "$copy/$file" | grep -v '^[<>-]')
  [ "$difference" = "${line}c${line}" ] ||
    { reason="the sed left '${difference:-no change}' in $file, not line $line alone"; return 1; }
  place=$file:$line
}

# Every copy is made before the first run, so a stale mutant stops the
# script in seconds, ahead of some twenty minutes of runs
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
  elif ! mutate "$OUT/$name/src" "${files[$index]}" "${olds[$index]}" "${news[$index]}"; then
    echo "FAIL $name: $reason"
    failed=1
  else
    places[$name]=$place
    echo "$name: $place, $(sed -n "${place#*:}p" "$OUT/$name/src/${files[$index]}" | sed 's/^ *//')"
  fi
done
[ "$failed" = 0 ] || exit 1

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
# The report gives "survived", "caught RUNS" or "error REASON". A run that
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

started=$SECONDS
outcome=$(run_bench unmutated)
if [ "$outcome" != survived ]; then
  echo "FAIL unmutated: ${outcome:-no outcome}, see $OUT/unmutated/signoff.log"
  exit 1
fi
echo "unmutated: every run passes ($((SECONDS - started)) s)"

declare -A outcomes
for name in "${selected[@]}"; do
  started=$SECONDS
  outcomes[$name]=$(run_bench "$name")
  echo "$name: ${outcomes[$name]} ($((SECONDS - started)) s)"
done

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
TABLE=$OUT/eco_mutants.txt
survivors=0
errors=0
{
  echo "# Generated by scripts/eco_mutants.sh on commit $(git rev-parse --short HEAD)"
  echo "Unmutated copy of $SOURCE: every bench run passes"
  echo
  printf '%-18s %-25s %-44s %-7s %s\n' mutant file:line change caught "failing runs"
  for index in "${!names[@]}"; do
    name=${names[$index]}
    [ -n "${outcomes[$name]+set}" ] || continue
    case ${outcomes[$name]} in
      caught*)  caught=yes runs=${outcomes[$name]#caught } ;;
      survived) caught=no runs=none survivors=$((survivors + 1)) ;;
      *)        caught=ERROR runs=${outcomes[$name]#error } errors=$((errors + 1)) ;;
    esac
    printf '%-18s %-25s %-44s %-7s %s\n' "$name" "${places[$name]}" "${changes[$index]}" "$caught" "$runs"
  done
  echo
  echo "Mutants ${#outcomes[@]}, survivors $survivors, errors $errors"
} > "$TABLE"
cat "$TABLE"

if [ "$errors" -gt 0 ]; then
  echo "FAIL $errors mutants did not give a verdict, logs in $OUT/NAME/signoff.log"
  exit 1
fi
echo "PASS every mutant judged, $survivors survivors, table in $TABLE"
