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
  local log=$1
  shift
  signoff run "$CONFIG" "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
step tools       make --no-print-directory check_tools
step function    signoff_step "$LOGS/function.verdict" --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci-function
step flow        make final THREADS="$THREADS"

# The early checks read only the placed design, so they run beside the
# equivalence proofs and the own checks. The step's line and counts are
# taken from its own log once it ends.
( step early signoff_step "$LOGS/early.verdict" --early build/joigny_te/3_place.def \
    --out build/signoff/ci-early ) > "$LOGS/early.step" 2>&1 &
early=$!
step equivalence make equiv THREADS="$THREADS"
step own_checks  make own_checks THREADS="$THREADS"
wait "$early"
cat "$LOGS/early.step"
if grep -q "^PASS  early " "$LOGS/early.step"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("early")
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
