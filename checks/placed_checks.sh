#!/bin/bash
set -euo pipefail
export LEVEL=$1
export DEF=$2
export SDC=$3
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
openroad -exit -no_init -threads 1 checks/placed_checks.tcl
