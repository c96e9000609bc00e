#!/usr/bin/env bash
# Runs the landing checks in order and prints one verdict line for each. A
# step that fails while signoff/pending lists it as checks/STEP is open, not
# failed; a listed step that passes is a failure, since its row must go.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks

FLOW_TARGET="${FLOW_TARGET:-final}"
passed=0
failed=0
open=0

listed() {
  grep -q "^checks/$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "build/checks/$name.log" 2>&1; then
    if listed "$name"; then
      failed=$((failed + 1))
      echo "FAIL $name passes but signoff/pending still lists checks/$name"
    else
      passed=$((passed + 1))
      echo "PASS $name ($((SECONDS - start)) s)"
    fi
  elif listed "$name"; then
    open=$((open + 1))
    echo "OPEN $name ($((SECONDS - start)) s), listed in signoff/pending"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of build/checks/$name.log:"
    tail -n 15 "build/checks/$name.log" | sed 's/^/    /'
  fi
}

step lock signoff lock
step model make model-test
step function make function-check
step function-140 make function-check-140
step gate-cosim make gate-cosim
step gate-cosim-fault make gate-cosim-fault
step bist-status make bist-status
step bist-status-fault make bist-status-fault
step bist-status-reset-fault make bist-status-reset-fault
step rtl-equivalence make rtl-equivalence
step rtl-equivalence-fault make rtl-equivalence-fault
step flow make "$FLOW_TARGET"
step flow-results make flow-check
step floorplan make floorplan-check
step early make early-check
step equivalence make equivalence
step equivalence-fault make equivalence-fault
step scan-sim make scan-sim
step xcheck make xcheck
step bist-sim make bist-sim
step topmetal2 "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py build/flow/final.gds
step physical python3 scripts/check_physical.py build/flow/reports/physical.txt
step dropin make dropin-check

echo "open steps listed in signoff/pending: $open"
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
