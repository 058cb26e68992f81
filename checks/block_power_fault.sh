#!/bin/bash
set -uo pipefail
slice_report=${1:?usage: checks/block_power_fault.sh SLICE_REPORT TOP_REPORT}
top_report=${2:?usage: checks/block_power_fault.sh SLICE_REPORT TOP_REPORT}
work=${CHECK_WORK:-build/checks}/block_power_fault
rm -rf $work && mkdir -p $work
status=0

# the top's power set so that the block lands 0.01 mW over the bar, then 0.01 mW under it
for offset in 0.01 -0.01; do
  python3 - "$slice_report" "$top_report" $offset $work/planted.json <<'PLANT'
import json, sys
slice_path, top_path, offset, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
slice_figures = json.load(open(slice_path))["figures"]
report = json.load(open(top_path))
figures = report["figures"]
slice_cells = slice_figures["power_mw"] - slice_figures["macro_power_mw"]
figures["power_mw"] = 40.33 + offset - 8 * slice_cells + figures["macro_power_mw"]
json.dump(report, open(output, "w"))
PLANT
  python3 checks/block_power.py "$slice_report" $work/planted.json > $work/planted.log 2>&1
  result=$?
  if [ $offset = 0.01 ]; then
    if [ $result -ne 1 ] || ! grep -q '^BLOCK POWER FAIL: .*(at most 40.33, +0.010)' $work/planted.log; then
      cat $work/planted.log
      echo "BLOCK POWER FAULT FAIL: the check took a block 0.01 mW over the bar"
      status=1
    else
      echo "BLOCK POWER FAULT PASS: the check refused $(sed 's/^BLOCK POWER FAIL: //' $work/planted.log)"
    fi
  elif [ $result -ne 0 ]; then
    cat $work/planted.log
    echo "BLOCK POWER FAULT FAIL: the check refused a block 0.01 mW under the bar"
    status=1
  fi
done

# a report without the macros' power
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"].pop("macro_power_mw"); json.dump(r, open(sys.argv[2], "w"))' \
  "$top_report" $work/missing.json
python3 checks/block_power.py "$slice_report" $work/missing.json > $work/missing.log 2>&1
if [ $? -ne 1 ] || ! grep -q "^BLOCK POWER FAIL: .* has no power_mw or macro_power_mw" $work/missing.log; then
  cat $work/missing.log
  echo "BLOCK POWER FAULT FAIL: the check took a report without macro_power_mw"
  status=1
else
  echo "BLOCK POWER FAULT PASS: the check refused a report without macro_power_mw"
fi
exit $status
