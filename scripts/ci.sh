#!/usr/bin/env bash
# ============================================================================
# ci.sh : Integration steps of every landing
# ============================================================================
# Runs every step even after a failure, so that one landing shows all that
# is wrong, and ends with one summary line.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
CONFIG=signoff/joigny_te.toml
LITE_CONFIG=signoff/joigny_te_lite.toml
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log"
  fi
}

# A sign-off run passes when its verdict is not FAIL or ERROR.
signoff_step() {
  local config=$1 log=$2
  shift 2
  signoff run "$config" "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
step tools       make --no-print-directory check_tools

# The bench, coverage and mutants on the RTL of each level, the bench's logs
# at joigny_te's sizes against those of release 3.0, then the project's own
# gate tests
step function    signoff_step "$CONFIG" "$LOGS/function.verdict" --only lock,design,bench,coverage,mutants \
                   -j "$THREADS" --out build/signoff/ci-function
step function_lite signoff_step "$LITE_CONFIG" "$LOGS/function_lite.verdict" \
                   --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci-function-lite
step bench_compare make --no-print-directory bench_compare bench_compare_fail_once THREADS="$THREADS"
step gate_tests  make --no-print-directory gate_activity trace_off_test random_start THREADS="$THREADS"
step gate_tests_lite make --no-print-directory gate_activity trace_off_test random_start \
                   DESIGN=joigny_te_lite THREADS="$THREADS"

# Directed tests of the bench's weaknesses, the surviving mutants and the
# derivative's FIFO and registers, each also run once on the faulty copy
# that it must fail
step directed    make --no-print-directory atb_loss_test unit_tests mutant_proof THREADS="$THREADS"
step directed_lite make --no-print-directory atb_loss_test unit_tests mutant_proof lite_tests \
                   DESIGN=joigny_te_lite THREADS="$THREADS"
step fail_once   make --no-print-directory atb_loss_fail_once unit_tests_fail_once mutant_proof_fail_once \
                   lite_tests_fail_once THREADS="$THREADS"

step flow        make final THREADS="$THREADS"
step flow_lite   make final DESIGN=joigny_te_lite THREADS="$THREADS"

# The layouts of the release 4.0 sign-off run, byte for byte, joigny_te's
# being release 3.0's
step layout      md5sum -c runs/release_4_0.md5

# The early checks read only the placement with the spares, and the frozen
# check of pins and outline only the final DEF, so they run beside the
# equivalence proofs and the own checks. Each line and count is taken from
# the step's own log once it ends.
( step early signoff_step "$CONFIG" "$LOGS/early.verdict" --early build/joigny_te/3_spares.def \
    --out build/signoff/ci-early ) > "$LOGS/early.step" 2>&1 &
early=$!
( step frozen signoff_step "$CONFIG" "$LOGS/frozen.verdict" --only frozen \
    --out build/signoff/ci-frozen ) > "$LOGS/frozen.step" 2>&1 &
frozen=$!
( step early_lite signoff_step "$LITE_CONFIG" "$LOGS/early_lite.verdict" \
    --early build/joigny_te_lite/3_spares.def --out build/signoff/ci-early-lite ) > "$LOGS/early_lite.step" 2>&1 &
early_lite=$!
step equivalence make equiv THREADS="$THREADS"
step equivalence_lite make equiv DESIGN=joigny_te_lite THREADS="$THREADS"
step atb_loss_gates make --no-print-directory atb_loss_gates THREADS="$THREADS"
step lite_gates  make --no-print-directory atb_loss_gates lite_gates DESIGN=joigny_te_lite THREADS="$THREADS"
step own_checks  make own_checks THREADS="$THREADS"
step own_checks_lite make own_checks lite_floorplan_fail_once lite_vt_fail_once lite_gate_slack_fail_once \
                   DESIGN=joigny_te_lite THREADS="$THREADS"
for background in early frozen early_lite; do
  wait "${!background}"
  cat "$LOGS/$background.step"
  if grep -q "^PASS  $background " "$LOGS/$background.step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$background")
  fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
