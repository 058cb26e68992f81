#!/bin/bash
set -uo pipefail
def=$1
work=${CHECK_WORK:-build/checks}/share_fault
mkdir -p $work

# the overall share and the drop, which is tied to the database it was measured on, follow the slice
unrelated_verdicts() {
  grep "^\(PASS\|FAIL\) " $work/$1.log | grep -Ev " (slvt_l1d_slice|slvt_overall|ir_VDD|ir_VSS):" | cut -d: -f1
}

python3 checks/share_check.py --slice-def "$def" --pending $work/pending.txt > $work/clean.log 2>&1
if ! grep -q "^PASS slvt_l1d_slice:" $work/clean.log; then
  echo "SHARE FAULT FAIL: the clean slice does not pass its SLVT share"
  exit 1
fi

# every third logic cell of the slice swapped to its SLVT twin, a third of the cells against the 28% limit
awk '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && /^    - / && $3 ~ /_ASAP7_75t_[LR]$/ && $3 !~ /^(FILLER|DECAP|TAPCELL)/ && ++logic % 3 == 0 {
    sub(/_ASAP7_75t_[LR] /, "_ASAP7_75t_SL ")
  }
  { print }
' "$def" > $work/slvt.def
if cmp -s "$def" $work/slvt.def; then
  echo "SHARE FAULT FAIL: the fault was not planted"
  exit 1
fi

python3 checks/share_check.py --slice-def $work/slvt.def --pending $work/pending.txt > $work/slvt.log 2>&1
status=$?
rm -f $work/slvt.def
if [ $status -ne 1 ] || ! grep -q "^FAIL slvt_l1d_slice:" $work/slvt.log ||
   [ "$(unrelated_verdicts clean)" != "$(unrelated_verdicts slvt)" ]; then
  echo "SHARE FAULT FAIL: the check passed a slice with a third of its cells SLVT (exit $status)"
  exit 1
fi
echo "SHARE FAULT PASS: the check refused a slice at $(grep '^FAIL slvt_l1d_slice:' $work/slvt.log | sed 's/^FAIL slvt_l1d_slice: //; s/, at most.*/)/')"
