#!/bin/bash
set -euo pipefail
level=$1
def=$2
export LEVEL=$level
export DEF=$def
export CONFIG=flow/$level/config.mk
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export SLICE_LEF=${SLICE_LEF:-build/l1d_slice/abstract/l1d_slice.lef}
openroad -exit -no_init -threads 1 checks/floorplan_check.tcl
