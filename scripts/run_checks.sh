#!/usr/bin/env bash
# Runs the landing checks in order and prints one verdict line for each.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks

FLOW_TARGET="${FLOW_TARGET:-route}"
passed=0
failed=0

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "build/checks/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of build/checks/$name.log:"
    tail -n 15 "build/checks/$name.log" | sed 's/^/    /'
  fi
}

step lock signoff lock
step model make model-test
step function make function-check
step flow make "$FLOW_TARGET"
step flow-results make flow-check
step floorplan make floorplan-check
step early make early-check

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
