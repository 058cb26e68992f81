#!/bin/bash
set -uo pipefail
build=${FLAT_BUILD:-build/flat_timing}
pending=${PENDING:-${CHECK_WORK:-build/checks}/pending_scan.txt}
slice_build=${SLICE_BUILD:-build/l1d_slice}
slice_signoff=${SLICE_SIGNOFF:-build/signoff/l1d_slice.full}
top_build=${TOP_BUILD:-build/l1d}
top_signoff=${TOP_SIGNOFF:-build/signoff/l1d.full}
func_sdc=${TOP_FUNC_SDC:-constraints/l1d_func.sdc}
shift_sdc=${TOP_SHIFT_SDC:-constraints/l1d_shift.sdc}
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=${FLAT_THREADS:-2}
key=flat-timing
status=0

pending_row() {
  echo "FAIL $1"
  printf '%-28s %s\n' "$key" "$1" >> "$pending"
  status=1
}

finish() {
  if [ $status -eq 0 ]; then
    echo "FLAT TIMING PASS"
  else
    echo "FLAT TIMING FAIL"
  fi
  exit $status
}

# the first of the candidates that exists
first_file() {
  for candidate in "$@"; do
    if [ -f "$candidate" ]; then
      echo "$candidate"
      return
    fi
  done
}

mkdir -p "$(dirname "$pending")" "$build"
touch "$pending"
grep -v "^$key " "$pending" > "$pending.new"
mv "$pending.new" "$pending"

if ! command -v sta > /dev/null; then
  pending_row "no static timing analyser on the path"
  finish
fi

# routed netlists and parasitics of both levels, as sign-off writes them or as the flow leaves them;
# the top's from its own build and sign-off run only
slice_netlist=$(first_file $slice_signoff/layout/final.v $slice_build/final/l1d_slice.v \
  $slice_build/flow/results/asap7/l1d_slice/base/6_final.v)
if [ -n "${TOP_NETLIST:-}" ]; then
  top_netlist=$(first_file "$TOP_NETLIST")
else
  top_netlist=$(first_file $top_signoff/layout/final.v $top_build/final/l1d.v \
    $top_build/flow/results/asap7/l1d/base/6_final.v)
fi
echo "slice netlist ${slice_netlist:-none}"
echo "top netlist ${top_netlist:-none}"
placed_top=0
if [ -z "$slice_netlist" ]; then
  pending_row "the slice has no routed netlist"
  finish
fi
if [ -z "$top_netlist" ]; then
  if [ "${FLAT_PLACED_TOP:-0}" = 1 ] && [ -f $top_build/abstract/l1d.v ]; then
    top_netlist=$top_build/abstract/l1d.v
    placed_top=1
    pending_row "the top has no routed netlist or parasitics, so the figures below are from the placed top without its own parasitics"
  else
    pending_row "the top has no routed netlist or parasitics"
    finish
  fi
fi

for corner in ${FLAT_CORNERS:-SS FF}; do
  slice_spef=$(first_file $slice_signoff/parasitics/$corner.spef $slice_build/final/l1d_slice.spef \
    $slice_build/flow/results/asap7/l1d_slice/base/6_final.spef)
  top_spef=""
  if [ $placed_top = 0 ]; then
    top_spef=$(first_file $top_signoff/parasitics/$corner.spef $top_build/final/l1d.spef \
      $top_build/flow/results/asap7/l1d/base/6_final.spef)
    if [ -z "$top_spef" ]; then
      pending_row "$corner the top has no parasitics"
      continue
    fi
  fi
  if [ -z "$slice_spef" ]; then
    pending_row "$corner the slice has no parasitics"
    continue
  fi
  echo "$corner parasitics ${top_spef:-none} and $slice_spef"

  liberty=""
  for vt in RVT LVT SLVT; do
    for name in SEQ_${vt}_${corner}_nldm_220123.lib INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz; do
      liberty="$liberty $libraries/asap7sc7p5t_$name"
    done
  done
  # the macros have a typical view only, which serves every corner
  liberty="$liberty $libraries/fakeram_256x128.lib $libraries/fakeram_32x46.lib"
  for file in $liberty; do
    if [ ! -f "$file" ]; then
      pending_row "$corner missing library $file"
      continue 2
    fi
  done

  # both modes of one corner side by side
  launched=""
  for mode in func shift; do
    sdc=$func_sdc
    [ $mode = shift ] && sdc=$shift_sdc
    if [ ! -f $sdc ]; then
      pending_row "$mode missing constraints $sdc"
      continue
    fi
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY="$liberty" FLAT_SLICE_NETLIST=$slice_netlist \
      FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF="$top_spef" FLAT_SLICE_SPEF=$slice_spef FLAT_SDC=$sdc \
      sta -no_init -no_splash -threads $(( threads > 1 ? threads / 2 : 1 )) -exit checks/flat_timing.tcl \
      > $build/${mode}_$corner.log 2>&1 &
    launched="$launched $mode"
  done
  wait

  for mode in $launched; do
    log=$build/${mode}_$corner.log
    if ! grep -q "^FLAT DONE $mode $corner$" $log; then
      grep -E '^Error' $log | head -3
      pending_row "$mode $corner the timing run did not finish (log $log)"
      continue
    fi
    grep -E '^FLAT (slices|annotation)' $log | sed "s/^FLAT /$mode $corner /"
    unknown=$(grep -E '^Warning.* module .* not found' $log | grep -vE 'module (TAPCELL|FILLER|DECAP)' | wc -l)
    if [ "$unknown" -ne 0 ]; then
      pending_row "$mode $corner $unknown cells have no timing model"
    fi
    if ! grep -qE "^FLAT slices 8 " $log; then
      pending_row "$mode $corner the top does not hold eight slices"
    fi
    for check in setup hold; do
      line=$(grep -E "^FLAT $mode $corner $check wns -?[0-9.]+ tns -?[0-9.]+$" $log)
      if [ -z "$line" ]; then
        pending_row "$mode $corner $check no slack in the report"
        continue
      fi
      read -r _ _ _ _ _ wns _ tns <<< "$line"
      figures="$mode $corner $check wns $wns ps tns $tns ps"
      if awk -v slack="$wns" 'BEGIN { exit !(slack >= 0) }'; then
        echo "PASS $figures"
      else
        pending_row "$figures"
      fi
      boundary=$(grep -E "^FLAT $mode $corner boundary $check " $log)
      if [ -z "$boundary" ] || [[ $boundary == *" none" ]]; then
        pending_row "$mode $corner $check no path across the slice boundary in the report"
      else
        echo "  ${boundary#FLAT }"
      fi
    done
  done
done
finish
