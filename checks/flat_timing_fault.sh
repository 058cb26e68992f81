#!/bin/bash
set -uo pipefail
build=build/checks/flat_fault
rm -rf $build
mkdir -p $build/constraints $build/missing
status=0

# the top's routed netlist is named but absent
TOP_NETLIST=$build/l1d.v FLAT_BUILD=$build/missing_top PENDING=$build/pending.txt checks/flat_timing.sh > $build/missing_top.log 2>&1
result=$?
if [ $result -ne 1 ] || ! grep -q '^FAIL the top has no routed netlist' $build/missing_top.log; then
  echo "FLAT FAULT FAIL: the timing passed without the top's routed netlist (exit $result)"
  status=1
else
  echo "FLAT FAULT PASS: the timing refused a missing top netlist"
fi

# the constraints of both modes are absent
CONSTRAINTS=$build/missing FLAT_BUILD=$build/missing_sdc PENDING=$build/pending.txt \
  checks/flat_timing.sh > $build/missing_sdc.log 2>&1
result=$?
missing=$(grep -c '^FAIL \(func\|shift\) missing constraints' $build/missing_sdc.log)
if [ $result -ne 1 ] || [ "$missing" -ne 4 ]; then
  echo "FLAT FAULT FAIL: the timing passed without its constraints (exit $result, $missing of 4 refusals)"
  status=1
else
  echo "FLAT FAULT PASS: the timing refused both modes at both corners without constraints"
fi

# clk_core at 900 ps leaves the functional setup paths short of their clock
sed 's/^create_clock -name clk_core -period 1000 /create_clock -name clk_core -period 900 /' constraints/l1d_func.sdc \
  > $build/constraints/l1d_func.sdc
cp constraints/l1d_shift.sdc $build/constraints/
if cmp -s constraints/l1d_func.sdc $build/constraints/l1d_func.sdc; then
  echo "FLAT FAULT FAIL: the short clock was not planted"
  exit 1
fi
CONSTRAINTS=$build/constraints FLAT_CORNERS=SS FLAT_BUILD=$build/short_clock PENDING=$build/pending.txt \
  checks/flat_timing.sh > $build/short_clock.log 2>&1
result=$?
line=$(grep '^FAIL func SS setup wns -' $build/short_clock.log)
if [ $result -ne 1 ] || [ -z "$line" ]; then
  echo "FLAT FAULT FAIL: the timing passed clk_core at 900 ps (exit $result)"
  status=1
else
  echo "FLAT FAULT PASS: the timing refused clk_core at 900 ps (${line#FAIL })"
fi
exit $status
