#!/bin/bash
# the slice's abstract check against one planted fault an item: each must fail its own item with a
# higher count than the clean abstract and leave the other verdicts as they were
set -uo pipefail
lef=$1
def=$2
work=${3:-${CHECK_WORK:-build/checks}/abstract_fault}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p $work
status=0

run_check() {
  SLICE_LEF=$1 SLICE_DEF=$def openroad -exit -no_init -threads 2 checks/slice_abstract_check.tcl > $2 2>&1
}

count_of() {
  sed -n "s/^[A-Z]* $2: \([0-9]*\) of.*/\1/p" $1
}

verdicts_except() {
  grep -E '^(PASS|FAIL) ' $1 | grep -v " $2: " | cut -d: -f1
}

run_check $lef $work/slice_clean.log
for item in slice_pin_spacing slice_pin_wide slice_pin_line_end slice_pin_access slice_covered; do
  if [ -z "$(count_of $work/slice_clean.log $item)" ]; then
    echo "ABSTRACT FAULT FAIL: the slice check gave no $item count on the clean abstract"
    exit 1
  fi
done

expect_fault() {
  local name=$1 item=$2 what=$3
  if cmp -s $lef $work/$name.lef; then
    echo "ABSTRACT FAULT FAIL: $what was not planted"
    status=1
    return
  fi
  run_check $work/$name.lef $work/$name.log
  local code=$?
  local before after
  before=$(count_of $work/slice_clean.log $item)
  after=$(count_of $work/$name.log $item)
  if [ $code -ne 1 ] || ! grep -q "^FAIL $item:" $work/$name.log || [ -z "$after" ] || [ "$after" -le "$before" ] ||
     [ "$(verdicts_except $work/slice_clean.log $item)" != "$(verdicts_except $work/$name.log $item)" ]; then
    echo "ABSTRACT FAULT FAIL: the slice check missed $what (exit $code, $item $before before, ${after:-none} after)"
    status=1
    return
  fi
  echo "ABSTRACT FAULT PASS: the slice check refused $what ($item $before before, $after after)"
}

# the signal pin shape on M5 farthest east, as x0 y0 x1 y1, which has no other pin east of it
read -r x0 y0 x1 y1 <<< "$(awk '$1 == "PIN" && $2 != "VDD" && $2 != "VSS" { pin = 1 } pin && $1 == "LAYER" { here = ($2 == "M5") } \
  pin && here && $1 == "RECT" && $4 > best { best = $4; rect = $2 " " $3 " " $4 " " $5 } pin && $1 == "END" && NF == 2 { pin = 0 } \
  END { print rect }' $lef)"
if [ -z "$y1" ]; then
  echo "ABSTRACT FAULT FAIL: no M5 signal pin shape in $lef"
  exit 1
fi

plant() {
  awk -v head="$2" -v rect="$3" '{ print } $1 == "OBS" { print "    " head; print "     RECT  " rect " ;" }' $lef > $work/$1.lef
}

# an M5 obstruction 0.010 um east of the stub, half way up
plant spacing "LAYER M5 DESIGNRULEWIDTH 0.024 ;" "$(awk -v x=$x1 -v y0=$y0 -v y1=$y1 'BEGIN { printf "%.3f %.3f %.3f %.3f", x + 0.010, (y0 + y1) / 2 - 0.05, x + 0.034, (y0 + y1) / 2 + 0.05 }')"
expect_fault spacing slice_pin_spacing "an M5 obstruction 0.010 um beside the stub at x $x0"

# a 0.2 um square M5 obstruction of drawn width 0.050 um east of the stub: clear of the least spacing
# (0.024 um) but not of the wide-metal spacing (0.072 um)
plant wide "LAYER M5 ;" "$(awk -v x=$x1 -v y0=$y0 'BEGIN { printf "%.3f %.3f %.3f %.3f", x + 0.050, y0 + 0.05, x + 0.250, y0 + 0.25 }')"
expect_fault wide slice_pin_wide "a wide M5 obstruction 0.050 um beside the stub at x $x0"

# an M5 obstruction 0.030 um past the stub's end: clear of the least spacing, inside the end-of-line
# spacing (0.040 um end to end) and keep-out (0.048 um)
plant line_end "LAYER M5 DESIGNRULEWIDTH 0.024 ;" "$(awk -v x0=$x0 -v x1=$x1 -v y=$y1 'BEGIN { printf "%.3f %.3f %.3f %.3f", x0 - 0.005, y + 0.030, x1 + 0.005, y + 0.054 }')"
expect_fault line_end slice_pin_line_end "an M5 obstruction 0.030 um past the end of the stub at x $x0"

# a signal pin of its own that stops 0.020 um short of the edge, 0.5 um east of the stub
awk -v rect="$(awk -v x=$x1 'BEGIN { printf "%.3f 0.020 %.3f 0.100", x + 0.476, x + 0.500 }')" '
  $1 == "PIN" && !done { print "  PIN planted_fault"; print "    DIRECTION INPUT ;"; print "    USE SIGNAL ;"; print "    PORT"
    print "      LAYER M5 ;"; print "        RECT  " rect " ;"; print "    END"; print "  END planted_fault"; done = 1 }
  { print }' $lef > $work/access.lef
expect_fault access slice_pin_access "a pin that stops 0.020 um short of the edge"

# the M4 obstruction taken out, which leaves the slice's M4 wires open
awk '$1 == "OBS" { obs = 1 } obs && $1 == "LAYER" { skip = ($2 == "M4") } !(obs && skip) { print }' $lef > $work/covered.lef
expect_fault covered slice_covered "an abstract without its M4 obstruction"

exit $status
