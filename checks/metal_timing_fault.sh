#!/bin/bash
set -uo pipefail
flow=${1:-build/l1d_metal/reports/timing_final.txt}
signoff=${2:-build/signoff/l1d_metal.full/report.json}
work=${CHECK_WORK:-build/checks}/metal_timing_fault
rm -rf $work && mkdir -p $work

if ! python3 checks/metal_timing_check.py --flow "$flow" --signoff "$signoff" > $work/clean.log; then
  cat $work/clean.log
  echo "METAL TIMING FAULT FAIL: the unplanted figures do not pass"
  exit 1
fi

# the hold figure of the functional mode at FF moved 6 ps further from sign-off's, on the side where it
# already lies, so that the planted gap is over 5 ps whatever the real one is
python3 - "$flow" "$signoff" $work/planted.txt <<'EOF'
import json, sys
flow, signoff, output = sys.argv[1:]
theirs = json.load(open(signoff))["figures"]["hold_slack_func_FF_ns"] * 1000
with open(flow) as source, open(output, "w") as target:
    for line in source:
        words = line.split()
        if words[:4] == ["func", "FF", "worst", "min"]:
            own = float(words[4])
            words[4] = f"{own + (6 if own >= theirs else -6):.1f}"
            line = " ".join(words) + "\n"
        target.write(line)
EOF
status=0
python3 checks/metal_timing_check.py --flow $work/planted.txt --signoff "$signoff" > $work/planted.log
if [ $? -ne 1 ] || ! grep -q "^METAL TIMING FAIL hold func FF:" $work/planted.log ||
   [ "$(grep -c '^METAL TIMING FAIL ' $work/planted.log)" -ne 1 ]; then
  cat $work/planted.log
  echo "METAL TIMING FAULT FAIL: the check took a hold figure 6 ps further from sign-off's"
  status=1
else
  echo "METAL TIMING FAULT PASS: the check refused $(grep '^METAL TIMING FAIL hold' $work/planted.log | sed 's/^METAL TIMING FAIL //; s/, at .*//')"
fi

# a session's report without its setup line
grep -v '^shift SS worst max' "$flow" > $work/missing.txt
python3 checks/metal_timing_check.py --flow $work/missing.txt --signoff "$signoff" > $work/missing.log
if [ $? -ne 1 ] || ! grep -q "^METAL TIMING FAIL setup shift SS: no figure" $work/missing.log; then
  cat $work/missing.log
  echo "METAL TIMING FAULT FAIL: the check took a report with a figure missing"
  status=1
else
  echo "METAL TIMING FAULT PASS: the check refused a report without the setup figure of the shift mode at SS"
fi
exit $status
