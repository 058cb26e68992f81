#!/bin/bash
# usage: sdc_check.sh LEVEL ORIGINAL_SDC RESOLVED_SDC NETLIST SPEF WORK [SLICE_VIEWS]
set -uo pipefail
level=$1
original=$2
resolved=$3
netlist=$4
spef=$5
work=$6
slice_views=${7:-${SLICE_BUILD:-build/l1d_slice}/abstract}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
name=$(basename "$resolved" .sdc)
limit=0.5

fail() {
  echo "SDC CHECK FAIL $name: $1"
  exit 1
}

macro_lefs="$platform/lef/fakeram_256x128.lef $platform/lef/fakeram_32x46.lef"
macro_libs="$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_32x46.lib"
if [ "$level" = l1d ]; then
  macro_lefs="$macro_lefs $slice_views/l1d_slice.lef"
  macro_libs="$macro_libs $slice_views/l1d_slice_slow.lib"
fi
for path in "$original" "$resolved" "$netlist" "$spef" $macro_lefs $macro_libs; do
  [ -s "$path" ] || fail "$path is missing or empty"
done
command -v openroad > /dev/null || fail "no openroad on the path"

# the resolved constraints must stand alone
if grep -nE '^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival' "$resolved" > /dev/null; then
  fail "$resolved still refers to the sign-off helper: $(grep -nE '^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival' "$resolved" | head -1)"
fi

# both sides at the slow corner, each in a fresh session
mkdir -p "$work"
pids=()
for side in original resolved; do
  sdc=$original
  [ $side = resolved ] && sdc=$resolved
  SIDE=$side SDC=$sdc LEVEL=$level NETLIST=$netlist SPEF=$spef MACRO_LEFS="$macro_lefs" MACRO_LIBS="$macro_libs" \
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} timeout 900 openroad -no_init -exit -threads 2 checks/sdc_check.tcl \
    > "$work/${name}_$side.log" 2>&1 &
  pids+=($!)
done
for index in 0 1; do
  wait "${pids[$index]}" || fail "the $( [ $index = 0 ] && echo original || echo resolved ) session failed, see $work/${name}_*.log"
done

read -r original_setup original_hold original_clocks < <(awk '/^SLACK /{ print $3, $5, $7 }' "$work/${name}_original.log")
read -r resolved_setup resolved_hold resolved_clocks < <(awk '/^SLACK /{ print $3, $5, $7 }' "$work/${name}_resolved.log")
[ -n "${original_hold:-}" ] && [ -n "${resolved_hold:-}" ] || fail "no slack line in $work/${name}_*.log"
[ "$original_clocks" = "$resolved_clocks" ] || fail "clocks $original_clocks against $resolved_clocks"

awk -v name="$name" -v limit=$limit -v os="$original_setup" -v oh="$original_hold" -v rs="$resolved_setup" -v rh="$resolved_hold" 'BEGIN {
  setup = rs - os; hold = rh - oh
  ok = (setup <= limit && setup >= -limit && hold <= limit && hold >= -limit)
  printf "SDC CHECK %s %s: worst setup slack at SS %.3f ps resolved against %.3f ps original (%+.3f), hold %.3f against %.3f (%+.3f)\n", \
    ok ? "PASS" : "FAIL", name, rs, os, setup, rh, oh, hold
  exit !ok
}'
