#!/bin/bash
set -uo pipefail
def=$1
bad=build/checks/floorplan_fault.def
mkdir -p build/checks

# a data macro turned to R0 faces its pins away from the channel
awk '!done && / fakeram_256x128 / { if (sub(/\) (S|FS) ;/, ") N ;")) done = 1 } { print }' "$def" > $bad
if cmp -s "$def" $bad; then
  echo "FLOORPLAN FAULT FAIL: the fault was not planted"
  exit 1
fi

checks/floorplan_check.sh l1d_slice $bad > build/checks/floorplan_fault.log 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "^FAIL data_orientation" build/checks/floorplan_fault.log; then
  echo "FLOORPLAN FAULT FAIL: the check passed a data macro in R0 (exit $status)"
  exit 1
fi
echo "FLOORPLAN FAULT PASS: the check refused a data macro in R0"
