#!/usr/bin/env bash
# Full sign-off of the final layout: the sign-off command in every check, then
# the project's own checks that it does not make. Each prints one verdict line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks
LAYOUT="${LAYOUT:-build/flow}"
PYTHON_KLAYOUT="${PYTHON_EXE:-python3}"
failed=0

run() {
  local name="$1"
  shift
  if "$@" > "build/checks/signoff-$name.log" 2>&1; then
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see build/checks/signoff-$name.log"
  fi
  grep -E "^SIGNOFF |checks:|check: " "build/checks/signoff-$name.log" | tail -n 1 | sed 's/^/    /'
}

# SIGNOFF_ARGS adds options, such as --record for the run whose figures are kept.
run command signoff run signoff/frd.toml -D "layout=$LAYOUT" -j 8 ${SIGNOFF_ARGS:-}
run scan-sim make scan-sim
run xcheck make xcheck
run bist-sim make bist-sim
run topmetal2 "$PYTHON_KLAYOUT" scripts/check_topmetal2.py "$LAYOUT/final.gds"
run physical python3 scripts/check_physical.py "$LAYOUT/reports/physical.txt"
run flow-results python3 scripts/check_flow.py "$LAYOUT"

echo "signoff scripts: $failed failed"
[ "$failed" -eq 0 ]
