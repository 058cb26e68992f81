#!/bin/bash
set -uo pipefail
def=$1
sdc=$2
bad=build/checks/unconstrained.sdc
mkdir -p build/checks

# request inputs without input delays leave the input buffer's registers unconstrained
grep -v 'request_inputs$' "$sdc" > $bad
if cmp -s "$sdc" $bad; then
  echo "PLACED FAULT FAIL: the fault was not planted"
  exit 1
fi

checks/placed_checks.sh l1d_slice "$def" $bad > build/checks/placed_fault.log 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "^FAIL constrained" build/checks/placed_fault.log; then
  echo "PLACED FAULT FAIL: the check passed unconstrained request inputs (exit $status)"
  exit 1
fi
echo "PLACED FAULT PASS: the check refused unconstrained request inputs"
