#!/bin/bash
set -euo pipefail
export LEVEL=$1
export CORNER=$2
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FIGURES=${FIGURES:-${CHECK_WORK:-build/checks}}
export PENDING=${PENDING:-${CHECK_WORK:-build/checks}/pending.txt}
slice_build=${SLICE_BUILD:-build/l1d_slice}
folder=$slice_build
sdc=${SLICE_FUNC_SDC:-constraints/l1d_slice_func.sdc}
if [ "$1" = l1d ]; then
  folder=${TOP_BUILD:-build/l1d}
  sdc=${TOP_FUNC_SDC:-constraints/l1d_func.sdc}
fi
export DEF=${DEF:-$folder/final/$1.def}
export SPEF=${SPEF:-$folder/final/$1.spef}
export SDC=${SDC:-$sdc}
export SLICE_LEF=${SLICE_LEF:-$slice_build/abstract/l1d_slice.lef}
corner=$(echo "$2" | tr A-Z a-z)
[ "$corner" = ss ] && view=slow || view=fast
export SLICE_LIB=${SLICE_LIB:-$slice_build/abstract/l1d_slice_$view.lib}
mkdir -p "$FIGURES" "$(dirname "$PENDING")"
openroad -exit -no_init -threads 2 checks/clock_tree.tcl
