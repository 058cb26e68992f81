#!/bin/bash
set -uo pipefail
build=${CHECK_WORK:-build/checks}/reset_fault
rtl=${RTL_DIR:-rtl}
rm -rf $build
mkdir -p $build
cp -r $rtl $build/rtl

# the sweep's active flag loses its reset, so sweep_done holds X after reset
awk '/if \(!rst_n\)/ { reset = 1 } reset && !done && /active <= 1.b0;/ { done = 1; next } { print }' \
  $rtl/l1d_sweep.sv > $build/rtl/l1d_sweep.sv
if cmp -s $rtl/l1d_sweep.sv $build/rtl/l1d_sweep.sv; then
  echo "RESET FAULT FAIL: the fault was not planted"
  exit 1
fi

RTL_DIR=$build/rtl RESET_BUILD=$build PENDING=$build/pending.txt checks/reset_x.sh l1d_slice rtl > $build/reset_x.log 2>&1
status=$?
line=$(grep '^FAIL rtl control sweep_done ' $build/reset_x.log)
if [ $status -ne 1 ] || [ -z "$line" ]; then
  echo "RESET FAULT FAIL: the check passed a sweep flag without reset (exit $status)"
  exit 1
fi
echo "RESET FAULT PASS: the check refused a sweep flag without reset (${line#FAIL })"
