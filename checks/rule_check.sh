#!/bin/bash
set -euo pipefail
export LEVEL=$1
export DEF=$2
work=${CHECK_WORK:-build/checks}
export REPORT=${REPORT:-$work/rule_check_$1.txt}
export PENDING=${PENDING:-$work/pending.txt}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export SLICE_LEF=${SLICE_LEF:-${SLICE_BUILD:-build/l1d_slice}/abstract/l1d_slice.lef}
mkdir -p "$(dirname "$REPORT")" "$(dirname "$PENDING")"
if [ ! -f "$DEF" ]; then
  echo "FAIL database: $DEF is missing"
  touch "$PENDING"
  grep -Ev "^rulecheck_$1_(clock_trunk|reserved_tracks|padding|barred_cells|database)\s" "$PENDING" > "$PENDING.new" || true
  echo "rulecheck_$1_database  no routed database at $DEF" >> "$PENDING.new"
  mv "$PENDING.new" "$PENDING"
  exit 1
fi
openroad -exit -no_init -threads 2 checks/rule_check.tcl
