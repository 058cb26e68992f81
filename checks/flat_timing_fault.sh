#!/bin/bash
set -uo pipefail
build=${CHECK_WORK:-build/checks}/flat_fault
func_sdc=${TOP_FUNC_SDC:-constraints/l1d_func.sdc}
shift_sdc=${TOP_SHIFT_SDC:-constraints/l1d_shift.sdc}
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
TOP_FUNC_SDC=$build/missing/$(basename $func_sdc) TOP_SHIFT_SDC=$build/missing/$(basename $shift_sdc) \
  FLAT_BUILD=$build/missing_sdc PENDING=$build/pending.txt checks/flat_timing.sh > $build/missing_sdc.log 2>&1
result=$?
missing=$(grep -c '^FAIL \(func\|shift\) missing constraints' $build/missing_sdc.log)
if [ $result -ne 1 ] || [ "$missing" -ne 4 ]; then
  echo "FLAT FAULT FAIL: the timing passed without its constraints (exit $result, $missing of 4 refusals)"
  status=1
else
  echo "FLAT FAULT PASS: the timing refused both modes at both corners without constraints"
fi

# clk_core at nine tenths of its period leaves the functional setup paths short of their clock. the
# period is read as the timer reads it, since the grade's constraints give it by a variable.
core_period() {
  echo "source checks/sdc_clocks.tcl; puts [dict get [sdc_clocks $1] periods clk_core]" | tclsh 2>&1
}
period=$(core_period $func_sdc)
if ! [[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FLAT FAULT FAIL: no clk_core period in $func_sdc ($(echo "$period" | head -1))"
  exit 1
fi
short=$(awk -v period=$period 'BEGIN { printf "%d", period * 0.9 + 0.5 }')
planted=$build/constraints/$(basename $func_sdc)
sed "s/^create_clock -name clk_core -period [^ ]* /create_clock -name clk_core -period $short /" $func_sdc > $planted
cp $shift_sdc $build/constraints/
if cmp -s $func_sdc $planted || [ "$(core_period $planted)" != "$short" ]; then
  echo "FLAT FAULT FAIL: the short clock was not planted"
  exit 1
fi
TOP_FUNC_SDC=$planted TOP_SHIFT_SDC=$build/constraints/$(basename $shift_sdc) FLAT_CORNERS=SS FLAT_BUILD=$build/short_clock \
  PENDING=$build/pending.txt checks/flat_timing.sh > $build/short_clock.log 2>&1
result=$?
line=$(grep '^FAIL func SS setup wns -' $build/short_clock.log)
if [ $result -ne 1 ] || [ -z "$line" ]; then
  echo "FLAT FAULT FAIL: the timing passed clk_core at $short ps (exit $result)"
  status=1
else
  echo "FLAT FAULT PASS: the timing refused clk_core at $short ps (${line#FAIL })"
fi
exit $status
