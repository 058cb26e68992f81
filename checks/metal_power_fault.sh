#!/bin/bash
set -uo pipefail
measured=${1:-build/l1d_metal/power/signoff/report.json}
work=${CHECK_WORK:-build/checks}/metal_power_fault
rm -rf $work && mkdir -p $work

if ! checks/metal_power.sh --compare "$measured" > $work/clean.log; then
  cat $work/clean.log
  echo "METAL POWER FAULT FAIL: the unplanted figures do not pass"
  exit 1
fi

# the change's power raised to 0.06 mW over the base's cell power
python3 - "$measured" "${BASE_REPORT:-build/signoff/l1d_base.full/report.json}" $work/planted.json <<'EOF'
import json, sys
measured, base, output = sys.argv[1:]
report = json.load(open(measured))
figures = json.load(open(base))["figures"]
report["figures"]["power_mw"] = figures["power_mw"] - figures["macro_power_mw"] + report["figures"]["macro_power_mw"] + 0.06
json.dump(report, open(output, "w"))
EOF
status=0
checks/metal_power.sh --compare $work/planted.json > $work/planted.log
if [ $? -ne 1 ] || ! grep -q "^METAL POWER FAIL: .* +0.060 mW" $work/planted.log; then
  cat $work/planted.log
  echo "METAL POWER FAULT FAIL: the check took a cell power 0.06 mW over the base's"
  status=1
else
  echo "METAL POWER FAULT PASS: the check refused $(sed 's/^METAL POWER FAIL: //' $work/planted.log)"
fi

# a report without the macros' power
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"].pop("macro_power_mw"); json.dump(r, open(sys.argv[2], "w"))' \
  "$measured" $work/missing.json
checks/metal_power.sh --compare $work/missing.json > $work/missing.log 2>&1
if [ $? -ne 1 ] || ! grep -q "^METAL POWER FAIL: .* has no power_mw or macro_power_mw" $work/missing.log; then
  cat $work/missing.log
  echo "METAL POWER FAULT FAIL: the check took a report without macro_power_mw"
  status=1
else
  echo "METAL POWER FAULT PASS: the check refused a report without macro_power_mw"
fi
exit $status
