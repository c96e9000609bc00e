#!/usr/bin/env bash
# Usage: netlist_sim.sh LOG NAME COMMAND...
# Runs one netlist simulation into LOG. It passes when the command exits 0 and
# the log holds the line "NAME PASS".
set -u
log="$1"
name="$2"
shift 2
mkdir -p "$(dirname "$log")"
start=$SECONDS
"$@" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

if [ "$status" -eq 0 ] && grep -q "^$name PASS" "$log"; then
  echo "$(grep "^$name PASS" "$log") ($seconds s)"
  exit 0
fi
tail -n 25 "$log"
echo "$name FAIL: exit status $status, $seconds s, log $log"
exit 1
