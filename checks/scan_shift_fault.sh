#!/bin/bash
set -uo pipefail
build=${CHECK_WORK:-build/checks}/scan_fault
mkdir -p $build
status=0

# the routed netlist where it exists, else the placed one, from SLICE_BUILD and TOP_BUILD
level_netlist() {
  local folder=${SLICE_BUILD:-build/l1d_slice}
  [ $1 = l1d ] && folder=${TOP_BUILD:-build/l1d}
  for candidate in $folder/final/$1.v $folder/flow/results/asap7/$1/base/6_final.v $folder/abstract/$1.v; do
    if [ -f "$candidate" ]; then
      echo "$candidate"
      return
    fi
  done
}

# one level: cross the scan inputs of two neighbouring flops on one chain
plant() {
  local level=$1 chains=$2 chain=$3 extra=$4
  local good bad=$build/$level.v
  good=$(level_netlist $level)
  if [ -z "$good" ]; then
    echo "SCAN FAULT FAIL $level: no netlist to plant the fault in"
    status=1
    return
  fi
  python3 tests/scan/scan_chains.py "$good" $level --chains $chains $extra --svh $build/$level.svh \
    --swap $chain --swap-netlist $bad > $build/$level.plant.log
  if ! grep -q '^planted' $build/$level.plant.log || cmp -s "$good" $bad; then
    echo "SCAN FAULT FAIL $level: the fault was not planted"
    status=1
    return
  fi
  grep '^planted' $build/$level.plant.log

  # the chain trace must refuse the broken chain
  SCAN_BUILD=$build/$level.trace PENDING=$build/pending.txt SLICE_MODEL=stub \
    checks/scan_shift.sh $level $bad > $build/$level.trace.log 2>&1
  local trace_status=$?
  if [ $trace_status -ne 1 ] || ! grep -q '^FAIL chains hold' $build/$level.trace.log; then
    echo "SCAN FAULT FAIL $level: the chain trace passed a broken link (exit $trace_status)"
    status=1
  else
    echo "SCAN FAULT PASS $level: the chain trace refused the broken link ($(grep '^FAIL chains hold' $build/$level.trace.log | cut -c6-))"
  fi

  # the shift must fail on that chain against the chains of the good netlist
  CHAINS_FROM=$good SCAN_BUILD=$build/$level.shift PENDING=$build/pending.txt SLICE_MODEL=stub \
    checks/scan_shift.sh $level $bad > $build/$level.shift.log 2>&1
  local shift_status=$?
  local line
  line=$(grep "^FAIL chain $chain " $build/$level.shift.log)
  if [ $shift_status -ne 1 ] || [ -z "$line" ]; then
    echo "SCAN FAULT FAIL $level: the shift passed a broken link on chain $chain (exit $shift_status)"
    status=1
  else
    echo "SCAN FAULT PASS $level: the shift refused chain $chain (${line#FAIL })"
  fi
}

plant l1d_slice 4 1 ""
slice_chains=$build/l1d_slice.txt
plant l1d 40 33 "--partition $slice_chains"
exit $status
