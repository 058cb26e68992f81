#!/bin/bash
set -uo pipefail
netlist=${1:-}
source=${ECO_SOURCE:-build/eco/source}
view=${netlist:+netlist}
build=${CHECK_WORK:-build/checks}/wrap_stall_fault/${view:-rtl}
rm -rf $build
mkdir -p $build

if [ -z "$netlist" ]; then
  # the count wraps past 0xFFFF_FFFF
  fault="a count that wraps"
  cp -r $source/rtl $build/rtl
  sed 's/assign wrap_stall_next = wrap_stall_count == .1 ? wrap_stall_count : /assign wrap_stall_next = /' \
    $source/rtl/l1d_perf_counters.sv > $build/rtl/l1d_perf_counters.sv
  if cmp -s $source/rtl/l1d_perf_counters.sv $build/rtl/l1d_perf_counters.sv; then
    echo "WRAP STALL FAULT FAIL: the fault was not planted"
    exit 1
  fi
  WRAP_STALL_BUILD=$build/check checks/wrap_stall_saturation.sh rtl $build/rtl > $build/check.log 2>&1
else
  # the top flop of the count takes a constant 0
  fault="wrap_stall_high[15] with its D pin tied low"
  if [ ! -f "$netlist" ]; then
    echo "WRAP STALL FAULT FAIL: no netlist at $netlist"
    exit 1
  fi
  perl -0pe 's/(\\u_perf_counters\.wrap_stall_high\[15\]\$_DFFE_PP_\s*\([^;]*?\.D\()[^()]*(\))/${1}1'"'"'b0$2/s' \
    "$netlist" > $build/l1d.v
  if cmp -s "$netlist" $build/l1d.v; then
    echo "WRAP STALL FAULT FAIL: the fault was not planted in $netlist"
    exit 1
  fi
  WRAP_STALL_BUILD=$build/check checks/wrap_stall_saturation.sh netlist $build/l1d.v > $build/check.log 2>&1
fi
status=$?

line=$(grep -m1 '^WRAP STALL ERROR.*expected ffffffff$' $build/check.log)
if [ $status -ne 1 ] || [ -z "$line" ] || ! grep -q '^WRAP STALL SATURATION FAIL' $build/check.log; then
  tail -5 $build/check.log
  echo "WRAP STALL FAULT FAIL: the check passed $fault (exit $status)"
  exit 1
fi
echo "WRAP STALL FAULT PASS: the check refused $fault (${line#*: })"
