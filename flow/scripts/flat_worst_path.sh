#!/bin/bash
# finding L4: the worst flat hold and setup paths of one mode at one corner, from the sign-off runs of
# the slice and of a top, with the libraries and constraints of checks/flat_timing.sh.
# usage: flow/scripts/flat_worst_path.sh SLICE_SIGNOFF_DIR TOP_SIGNOFF_DIR MODE CORNER [SDC] > LOG, the SDC
# by default the 1.0 GHz product's of the mode
set -euo pipefail
slice=$1 top=$2 mode=$3 corner=$4 sdc=${5:-constraints/l1d_$3.sdc}
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=""
for vt in RVT LVT SLVT; do
  for name in SEQ_${vt}_${corner}_nldm_220123.lib INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz; do
    liberty="$liberty $libraries/asap7sc7p5t_$name"
  done
done
liberty="$liberty $libraries/fakeram_256x128.lib $libraries/fakeram_32x46.lib"
for file in $liberty $slice/layout/final.v $top/layout/final.v $slice/parasitics/$corner.spef $top/parasitics/$corner.spef; do
  test -f $file || { echo "flat worst path: missing $file" >&2; exit 1; }
done
FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY="$liberty" FLAT_SLICE_NETLIST=$slice/layout/final.v \
  FLAT_TOP_NETLIST=$top/layout/final.v FLAT_TOP_SPEF=$top/parasitics/$corner.spef \
  FLAT_SLICE_SPEF=$slice/parasitics/$corner.spef FLAT_SDC=$sdc \
  sta -no_init -no_splash -threads 2 -exit flow/scripts/flat_worst_path.tcl
