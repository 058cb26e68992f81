#!/bin/bash
set -uo pipefail
def=$1
work=${CHECK_WORK:-build/checks}/clock_fault
mkdir -p $work
export FIGURES=$work
export PENDING=$work/pending.txt
export SPEF=${SPEF:-${SLICE_BUILD:-build/l1d_slice}/final/l1d_slice.spef}

DEF=$def checks/clock_tree.sh l1d_slice SS > $work/clean.log 2>&1
if ! grep -q "^PASS l1d_slice_skew_SS:" $work/clean.log || ! grep -q "^PASS l1d_slice_insertion_SS:" $work/clean.log ||
   ! grep -q "^PASS l1d_slice_gates_SS:" $work/clean.log; then
  echo "CLOCK FAULT FAIL: the clean slice does not pass its own clock figures"
  exit 1
fi

# the first register of a leaf net taken onto the root net of the tree, ahead of every other sink
awk '
  /^NETS / { nets = 1 }
  nets && !moved && /^    - clknet_leaf_/ && match($0, / \( [^ ]+ CLK \)/) {
    pin = substr($0, RSTART, RLENGTH)
    $0 = substr($0, 1, RSTART - 1) substr($0, RSTART + RLENGTH)
    moved = 1
  }
  { lines[++count] = $0 }
  END {
    for (index_line = 1; index_line <= count; index_line++) {
      line = lines[index_line]
      if (moved && line ~ /^    - clknet_0_clk_core /) {
        sub(/^    - clknet_0_clk_core /, "&" substr(pin, 2) " ", line)
      }
      print line
    }
  }
' "$def" > $work/early_register.def
if cmp -s "$def" $work/early_register.def || ! grep -q "^    - clknet_0_clk_core ( .* CLK )" $work/early_register.def; then
  echo "CLOCK FAULT FAIL: the fault was not planted"
  exit 1
fi

# the root net loses its parasitics, since they lack the new pin and would no longer fit the database
awk '
  /^\*NAME_MAP/ { names = 1 }
  names && $2 == "clknet_0_clk_core" { root = $1 }
  /^\*D_NET / && root != "" && $2 == root { skip = 1 }
  !skip { print }
  skip && /^\*END/ { skip = 0 }
' "$SPEF" > $work/early_register.spef

DEF=$work/early_register.def SPEF=$work/early_register.spef checks/clock_tree.sh l1d_slice SS > $work/early_register.log 2>&1
status=$?
rm -f $work/early_register.def $work/early_register.spef
if [ $status -ne 1 ] || ! grep -q "^FAIL l1d_slice_skew_SS:" $work/early_register.log ||
   ! grep -q "^PASS l1d_slice_insertion_SS:" $work/early_register.log; then
  echo "CLOCK FAULT FAIL: the check passed a register clocked from the root of the tree (exit $status)"
  exit 1
fi
echo "CLOCK FAULT PASS: the check refused a register clocked from the root of the tree ($(grep '^FAIL l1d_slice_skew_SS:' $work/early_register.log | sed 's/^FAIL l1d_slice_skew_SS: \([0-9.]* ps\).*/skew \1/'))"

# the CLK pin of the first clock gate taken off its leaf net, so the branch behind it has no clock
export gate=$(awk '/^COMPONENTS / { inside = 1 } inside && $3 ~ /^ICG/ { print $2; exit }' "$def")
export net=$(awk '/^NETS / { nets = 1 } nets && /^    - / { net = $2 } nets && index($0, "( " ENVIRON["gate"] " CLK )") { print net; exit }' "$def")
awk '
  /^NETS / { nets = 1 }
  nets && !done && (at = index($0, "( " ENVIRON["gate"] " CLK )")) {
    $0 = substr($0, 1, at - 1) substr($0, at + length(ENVIRON["gate"]) + 8)
    done = 1
  }
  { print }
' "$def" > $work/open_gate.def
if [ -z "$gate" ] || [ -z "$net" ] || cmp -s "$def" $work/open_gate.def; then
  echo "CLOCK FAULT FAIL: the open clock gate was not planted"
  exit 1
fi
awk '
  /^\*NAME_MAP/ { names = 1 }
  names && $2 == ENVIRON["net"] { leaf = $1 }
  /^\*D_NET / && leaf != "" && $2 == leaf { skip = 1 }
  !skip { print }
  skip && /^\*END/ { skip = 0 }
' "$SPEF" > $work/open_gate.spef

DEF=$work/open_gate.def SPEF=$work/open_gate.spef checks/clock_tree.sh l1d_slice SS > $work/open_gate.log 2>&1
status=$?
rm -f $work/open_gate.def $work/open_gate.spef
name=${gate//\\/}
line=$(grep '^FAIL l1d_slice_gates_SS: 1 of ' $work/open_gate.log)
if [ $status -ne 1 ] || [[ "$line" != *"without clk_core at CLK ($name)"* ]]; then
  echo "CLOCK FAULT FAIL: the check passed the clock gate $name without its clock (exit $status)"
  exit 1
fi
alone=""
if grep -q "^PASS l1d_slice_insertion_SS:" $work/open_gate.log && grep -q "^PASS l1d_slice_skew_SS:" $work/open_gate.log; then
  alone=", which the insertion and skew verdicts alone passed"
fi
echo "CLOCK FAULT PASS: the check refused the clock gate $name taken off $net (${line#FAIL l1d_slice_gates_SS: })$alone"
