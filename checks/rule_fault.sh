#!/bin/bash
set -uo pipefail
slice_def=$1
top_def=${2:-}
work=${CHECK_WORK:-build/checks}/rule_fault
mkdir -p $work
export PENDING=$work/pending.txt
status=0

run_check() {
  REPORT=$work/$1.txt checks/rule_check.sh $level $2 > $work/$1.log 2>&1
}

count_of() {
  grep "^\(PASS\|FAIL\) $2:" $work/$1.log | sed 's/^[A-Z]* [a-z_]*: \([0-9]*\).*/\1/'
}

verdicts_except() {
  grep "^\(PASS\|FAIL\) " $work/$1.log | grep -v " $2:" | cut -d: -f1
}

# the clean database, for the counts each fault must raise
check_clean() {
  run_check clean_$level "$def"
  for item in clock_trunk reserved_tracks padding barred_cells; do
    if [ -z "$(count_of clean_$level $item)" ]; then
      echo "RULE FAULT FAIL: the check gave no $item count on the clean $level database"
      exit 1
    fi
  done
}

expect_fault() {
  local name=$1 item=$2 what=$3
  if cmp -s "$def" $work/$name.def; then
    echo "RULE FAULT FAIL: $what was not planted"
    status=1
    return
  fi
  run_check $name $work/$name.def
  local code=$?
  local before after
  before=$(count_of clean_$level $item)
  after=$(count_of $name $item)
  rm -f $work/$name.def
  if [ $code -ne 1 ] || ! grep -q "^FAIL $item:" $work/$name.log || [ -z "$after" ] || [ "$after" -le "$before" ] ||
     [ "$(verdicts_except clean_$level $item)" != "$(verdicts_except $name $item)" ]; then
    echo "RULE FAULT FAIL: the check missed $what (exit $code, $item $before before, ${after:-none} after)"
    status=1
    return
  fi
  echo "RULE FAULT PASS: the check refused $what ($item $before before, $after after)"
}

level=l1d_slice
def=$slice_def
check_clean

# a clock trunk wire of the root net, over 0.5 um long, moved from M6 to M3
awk '
  /^    - clknet_0_clk_core / { inside = 1 }
  inside && !done && /NEW M6 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/ {
    split($0, field, /[ ()*]+/)
    if (field[6] - field[4] > 2000 || field[4] - field[6] > 2000) {
      sub(/NEW M6/, "NEW M3")
      done = 1
    }
  }
  inside && /;$/ { inside = 0 }
  { print }
' "$def" > $work/clock_m3.def
expect_fault clock_m3 clock_trunk "a clock trunk wire moved to M3"

# a 2 um signal wire on the reserved M6 track at y = 0.016 + 0.256 * 100 um
awk '
  /^NETS / { nets = 1 }
  nets && /^    - / { clock = / USE CLOCK/ }
  nets && !done && !clock && /^      \+ ROUTED / {
    print
    print "      NEW M6 ( 20000 25616 ) ( 22000 * )"
    done = 1
    next
  }
  { print }
' "$def" > $work/reserved_m6.def
expect_fault reserved_m6 reserved_tracks "a signal wire on a reserved M6 track"

# the lowest supply strap wire moved one M6 track down, onto the reserved track below it
awk '
  /^SPECIALNETS / { special = 1 }
  special && !done && match($0, /M6 32 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/) {
    split(substr($0, RSTART, RLENGTH), field, /[ ()]+/)
    if ((field[7] - 16) % 256 == 64 && field[7] == field[9]) {
      y = field[7] - 64
      sub(/\( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/, "( " field[6] " " y " ) ( " field[8] " " y " )")
      done = 1
    }
  }
  { print }
' "$def" > $work/supply_m6.def
expect_fault supply_m6 reserved_tracks "a supply strap wire on a reserved M6 track"

# a scan flop moved against the right edge of another
read -r x y orient <<< "$(grep -m1 ' SDFHx1_ASAP7_75t_R + PLACED ' "$def" | sed 's/.*PLACED ( \([0-9]*\) \([0-9]*\) ) \([A-Z]*\) ;.*/\1 \2 \3/')"
width=1350
awk -v x=$((x + width)) -v y=$y -v orient=$orient '
  / SDFHx1_ASAP7_75t_R \+ PLACED / && ++seen == 2 {
    sub(/PLACED \( [0-9]+ [0-9]+ \) [A-Z]+/, "PLACED ( " x " " y " ) " orient)
  }
  { print }
' "$def" > $work/padding.def
expect_fault padding padding "a scan flop placed against its neighbour"

# an inverter given the barred master of the next smaller drive
inverter=$(grep -m1 -o '^    - [^ ]* INVx1_ASAP7_75t_R ' "$def" | awk '{ print $2 }')
awk -v name="$inverter" '$1 == "-" && $2 == name && $3 == "INVx1_ASAP7_75t_R" { sub(/INVx1_ASAP7_75t_R/, "INVxp67_ASAP7_75t_R") } { print }' \
  "$def" > $work/barred.def
expect_fault barred barred_cells "an inverter with the barred master INVxp67"

# at the top, a 2 um signal wire on the reserved M7 track at x = 0.208 + 0.256 * 100 um
if [ -n "$top_def" ]; then
  level=l1d
  def=$top_def
  check_clean
  awk '
    /^NETS / { nets = 1 }
    nets && /^    - / { clock = / USE CLOCK/ }
    nets && !done && !clock && /^      \+ ROUTED / {
      print
      print "      NEW M7 ( 25808 100000 ) ( * 102000 )"
      done = 1
      next
    }
    { print }
  ' "$def" > $work/reserved_m7.def
  expect_fault reserved_m7 reserved_tracks "a signal wire on a reserved M7 track at the top"
fi

exit $status
