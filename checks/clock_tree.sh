#!/bin/bash
set -euo pipefail
export LEVEL=$1
export CORNER=$2
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FIGURES=${FIGURES:-build/checks}
export PENDING=${PENDING:-build/checks/pending.txt}
folder=build/$1
[ "$1" = l1d ] && folder=${TOP_BUILD:-build/l1d}
export DEF=${DEF:-$folder/final/$1.def}
export SPEF=${SPEF:-$folder/final/$1.spef}
export SDC=${SDC:-constraints/$1_func.sdc}
export SLICE_LEF=${SLICE_LEF:-build/l1d_slice/abstract/l1d_slice.lef}
corner=$(echo "$2" | tr A-Z a-z)
[ "$corner" = ss ] && view=slow || view=fast
export SLICE_LIB=${SLICE_LIB:-build/l1d_slice/abstract/l1d_slice_$view.lib}
mkdir -p "$FIGURES" "$(dirname "$PENDING")"
openroad -exit -no_init -threads 2 checks/clock_tree.tcl
