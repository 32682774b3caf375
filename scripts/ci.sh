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

signoff_step_named() {
  local name=$1
  shift
  local config=$1
  shift
  step "$name" signoff_step "$config" "$LOGS/$name.verdict" "$@"
}

# ----------------------------------------------------------------------------
# Background steps
# ----------------------------------------------------------------------------
# A step in the background writes its lines to a file of its own, which is
# shown and counted once it ends.
background() {
  local name=$1
  shift
  ( "$@" ) > "$LOGS/$name.step" 2>&1 &
  eval "pid_$name=$!"
}

collect() {
  local name pid
  for name in "$@"; do
    pid=pid_$name
    wait "${!pid}"
    cat "$LOGS/$name.step"
    passed=$((passed + $(grep -c '^PASS  ' "$LOGS/$name.step")))
    local fails
    fails=$(grep '^FAIL  ' "$LOGS/$name.step" | awk '{ print $2 }')
    if [ -n "$fails" ]; then
      failed=$((failed + $(printf '%s\n' "$fails" | wc -l)))
      failures+=($fails)
    fi
    if ! grep -q '^PASS  \|^FAIL  ' "$LOGS/$name.step"; then
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
step tools       make --no-print-directory check_tools

# Both layouts in the background, one after the other at the thread count
# that repeats them, while the RTL steps run
layouts() {
  step flow      make final THREADS="$THREADS"
  step flow_lite make final DESIGN=joigny_te_lite THREADS="$THREADS"
}
background flows layouts

# The bench, coverage and mutants on the RTL of each level, the bench's logs
# at both levels against those of release 4.0, then the project's own gate
# tests
step function    signoff_step "$CONFIG" "$LOGS/function.verdict" --only lock,design,bench,coverage,mutants \
                   -j "$THREADS" --out build/signoff/ci-function
step function_lite signoff_step "$LITE_CONFIG" "$LOGS/function_lite.verdict" \
                   --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci-function-lite
step bench_compare make --no-print-directory bench_compare bench_compare_fail_once THREADS="$THREADS"
step bench_compare_lite make --no-print-directory bench_compare DESIGN=joigny_te_lite THREADS="$THREADS"
step gate_tests  make --no-print-directory gate_activity trace_off_test random_start THREADS="$THREADS"
step gate_tests_lite make --no-print-directory gate_activity trace_off_test random_start \
                   DESIGN=joigny_te_lite THREADS="$THREADS"

# Directed tests of the bench's weaknesses, the surviving mutants, the core
# reset minimum, the derivative's FIFO and registers and the reset faults,
# each also run once on the faulty copy that it must fail. The reset case
# passes on its copy at the minimum (a listed miss), so the copy is judged by
# its shortest length. The reset faults must fail on the release 4.1 RTL.
# The clear window case must fail with its window one period wider.
step directed    make --no-print-directory atb_loss_test unit_tests mutant_proof reset_min_test reset_faults_test \
                   reset_order_test first_read_test clear_window_test THREADS="$THREADS"
step directed_lite make --no-print-directory atb_loss_test unit_tests mutant_proof reset_min_test lite_tests \
                   reset_faults_test reset_order_test first_read_test clear_window_test DESIGN=joigny_te_lite \
                   THREADS="$THREADS"
step fail_once   make --no-print-directory atb_loss_fail_once unit_tests_fail_once mutant_proof_fail_once \
                   lite_tests_fail_once reset_min_fault_sweep reset_faults_fail_once \
                   reset_order_fail_once clear_window_fail_once THREADS="$THREADS"
step fail_once_lite make --no-print-directory reset_min_fault_sweep reset_faults_fail_once clear_window_fail_once \
                   DESIGN=joigny_te_lite THREADS="$THREADS"
collect flows

# The layouts of the release 4.2 sign-off run, byte for byte
step layout      md5sum -c runs/release_4_2.md5

# The early checks read only the placement with the spares, and the frozen
# check of pins and outline only the final DEF, so they run beside the
# equivalence proofs and the own checks
background early signoff_step_named early "$CONFIG" --early build/joigny_te/3_spares.def \
    --out build/signoff/ci-early
background frozen signoff_step_named frozen "$CONFIG" --only frozen --out build/signoff/ci-frozen
background early_lite signoff_step_named early_lite "$LITE_CONFIG" \
    --early build/joigny_te_lite/3_spares.def --out build/signoff/ci-early-lite
step equivalence make equiv THREADS="$THREADS"
step equivalence_lite make equiv DESIGN=joigny_te_lite THREADS="$THREADS"
step gate_level  make --no-print-directory atb_loss_gates reset_min_gates reset_faults_gates THREADS="$THREADS"
step gate_level_lite make --no-print-directory atb_loss_gates reset_min_gates reset_faults_gates lite_gates \
                   DESIGN=joigny_te_lite THREADS="$THREADS"
step own_checks  make own_checks THREADS="$THREADS"
step own_checks_lite make own_checks lite_floorplan_fail_once lite_vt_fail_once lite_gate_slack_fail_once \
                   DESIGN=joigny_te_lite THREADS="$THREADS"

# Hand-off views of both levels with their abstract and timing view checks,
# their names, merge and one-session link, each also run once on views with
# the release 4.0 names, and the sign-off record read by exact level
step handoff     make --no-print-directory handoff handoff_checks RUN=ci THREADS="$THREADS"
step handoff_lite make --no-print-directory handoff handoff_checks DESIGN=joigny_te_lite RUN=ci \
                   THREADS="$THREADS"
step family      make --no-print-directory family_checks family_checks_fail_once exceptions_record_fail_once \
                   THREADS="$THREADS"
collect early frozen early_lite

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
