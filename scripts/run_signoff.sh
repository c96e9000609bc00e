#!/usr/bin/env bash
# Full sign-off of the layout: the sign-off command in every check, then the
# project's own checks that it does not make. Each prints one verdict line.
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

# The density deck takes about ten minutes on a few cores, so it runs beside
# the sign-off command, as does the equivalence proof, and their verdicts are
# read after the others.
run density python3 scripts/check_density.py "$LAYOUT/final.gds" --out build/density > build/checks/density.out &
density=$!
run equivalence make equivalence NETLIST="$LAYOUT/final.v" > build/checks/equivalence.out &
equivalence=$!

# One layout, signed off at the specification's 130 MHz and at the 140 MHz
# grade side by side. SIGNOFF_ARGS adds options, such as --record for the
# run whose figures are kept. The layout's own checks and the proofs (DRC,
# LVS, routing, the netlist against the RTL and so on) do not depend on the
# clocks and judge the same files in both, so the 140 MHz grade runs the
# checks that do: the testbench and what repeats it, power, drop, timing,
# the goals and the record.
run command-frd signoff run signoff/frd.toml -D "layout=$LAYOUT" -j 8 ${SIGNOFF_ARGS:-} > build/checks/command-frd.out &
command_frd=$!

# A release run fails on any open item, so while signoff/pending lists the
# 140 MHz grade, that grade runs without --release and ends open.
ARGS_140="${SIGNOFF_ARGS:-}"
if grep -q '^frd_140:' signoff/pending; then
  ARGS_140="${ARGS_140//--release/}"
fi
CHECKS_140=lock,design,bench,coverage,mutants,gatesim,size,placement,power,ir,timing,goals,record
run command-frd_140 signoff run signoff/frd_140.toml -D "layout=$LAYOUT" -j 4 --only "$CHECKS_140" $ARGS_140
wait "$command_frd" || true
cat build/checks/command-frd.out
grep -q "^PASS command-frd" build/checks/command-frd.out || failed=$((failed + 1))
run scan-sim make scan-sim
run xcheck make xcheck
run bist-sim make bist-sim
run topmetal2 "$PYTHON_KLAYOUT" scripts/check_topmetal2.py "$LAYOUT/final.gds"
run physical python3 scripts/check_physical.py "$LAYOUT/reports/physical.txt"
run flow-results python3 scripts/check_flow.py "$LAYOUT"
run equivalence-fault make equivalence-fault FLOW_DIR="$LAYOUT"
run dropin make dropin-check VIEW_LAYOUT="$LAYOUT"
run dropin-fault make dropin-fault VIEW_LAYOUT="$LAYOUT"
run gate-cosim make gate-cosim
run gate-cosim-fault make gate-cosim-fault
run bist-status make bist-status
run bist-status-fault make bist-status-fault
run bist-status-reset-fault make bist-status-reset-fault
run rtl-equivalence make rtl-equivalence
run rtl-equivalence-fault make rtl-equivalence-fault

# Figures for the record: the worst paths of each mode at 140 MHz, the
# endpoints near the limit by class at both clocks, the placed cells by class
# with the tie cells' bound, and the hold buffers by path class.
run worst-paths python3 scripts/worst_paths.py build/signoff/frd_140
run endpoint-classes-140 python3 scripts/endpoint_classes.py build/signoff/frd_140/timing --mode bist
run endpoint-classes-130 python3 scripts/endpoint_classes.py build/signoff/frd/timing --mode bist
run layout-figures make layout-figures FLOW_DIR="$LAYOUT"

wait "$density" || true
cat build/checks/density.out
grep -q "^PASS density" build/checks/density.out || failed=$((failed + 1))

wait "$equivalence" || true
cat build/checks/equivalence.out
grep -q "^PASS equivalence" build/checks/equivalence.out || failed=$((failed + 1))

echo "signoff scripts: $failed failed"
[ "$failed" -eq 0 ]
