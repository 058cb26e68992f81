#!/bin/bash
set -uo pipefail
level=${1:-}
netlist=${2:-}
build=${SCAN_BUILD:-${SCAN_WORK:-build/scan}/$level}
slice_model=${SLICE_MODEL:-netlist}
pending=${PENDING:-${CHECK_WORK:-build/checks}/pending_scan.txt}
rtl=${RTL_DIR:-rtl}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
key=scan-shift-$level
root=$PWD
build_path=$build
[[ $build = /* ]] || build_path=$root/$build
status=0

pending_row() {
  echo "FAIL $1"
  printf '%-28s %s\n' "$key" "$1" >> "$pending"
  status=1
}

finish() {
  if [ $status -eq 0 ]; then
    echo "SCAN SHIFT PASS $level"
  else
    echo "SCAN SHIFT FAIL $level"
  fi
  exit $status
}

# the routed netlist where it exists, else the placed one, from SLICE_BUILD and TOP_BUILD
level_netlist() {
  local folder=${SLICE_BUILD:-build/l1d_slice}
  [ $1 = l1d ] && folder=${TOP_BUILD:-build/l1d}
  for candidate in $folder/final/$1.v $folder/flow/results/asap7/$1/base/6_final.v $folder/abstract/$1.v; do
    if [ -f "$candidate" ]; then
      echo "$candidate"
      return
    fi
  done
}

mkdir -p "$(dirname "$pending")" "$build"
touch "$pending"
grep -v "^$key " "$pending" > "$pending.new"
mv "$pending.new" "$pending"

case $level in
  l1d_slice) chains=4 ;;
  l1d) chains=40 ;;
  *) echo "usage: checks/scan_shift.sh l1d_slice|l1d [NETLIST]"; exit 2 ;;
esac
[ -n "$netlist" ] || netlist=$(level_netlist $level)
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  pending_row "no netlist of $level to simulate"
  finish
fi
echo "netlist $netlist"
for file in "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v sim/ICGx2_ASAP7_75t_L.v tests/scan/scan_shift_tb.sv "$rtl/l1d_pkg.sv"; do
  if [ ! -f "$file" ]; then
    pending_row "missing input $file"
    finish
  fi
done

# chains as the netlist connects them
netlists=$netlist
partition=()
if [ $level = l1d ]; then
  slice_netlist=${SLICE_NETLIST:-$(level_netlist l1d_slice)}
  if [ -z "$slice_netlist" ]; then
    pending_row "no slice netlist for the partition chains"
    finish
  fi
  echo "slice netlist $slice_netlist ($slice_model in the simulation)"
  python3 tests/scan/scan_chains.py "$slice_netlist" l1d_slice --chains 4 --svh $build/slice_chains.svh > $build/slice_trace.log
  if [ $? -ne 0 ]; then
    cat $build/slice_trace.log
    pending_row "the slice chains cannot be traced"
    finish
  fi
  partition=(--partition $build/slice_chains.txt)
  [ $slice_model = netlist ] && netlists="$netlist $slice_netlist"
fi
reference=${CHAINS_FROM:-$netlist}
[ "$reference" = "$netlist" ] || echo "chains traced on $reference"
python3 tests/scan/scan_chains.py "$reference" $level --chains $chains "${partition[@]}" --svh $build/chains.svh > $build/trace.log
trace_status=$?
grep '^FAIL' $build/trace.log
counts=$(grep -E '^flops [0-9]+ chained [0-9]+ unchained [0-9]+$' $build/trace.log)
if [ -z "$counts" ]; then
  pending_row "the chain trace gave no flop count"
  finish
fi
read -r _ flops _ chained _ unchained <<< "$counts"
if [ $trace_status -ne 0 ] || [ "$unchained" -ne 0 ] || [ "$flops" -ne "$chained" ]; then
  pending_row "chains hold $chained of $flops scan flops"
  finish
fi
echo "PASS flops $flops scan flops, each on exactly one chain"

# cell models, the kit's own and wrappers for the other thresholds
python3 tests/scan/cell_variants.py --models "$models" --defined sim/ICGx2_ASAP7_75t_L.v --out $build/cells.v $netlists > $build/cells.log
if [ $? -ne 0 ]; then
  cat $build/cells.log
  pending_row "cell models incomplete"
  finish
fi

{
  echo "-I$build_path"
  [ $level = l1d ] && echo "+define+SCAN_TOP"
  echo "$root/sim/l1d_sim_pkg.sv"
  echo "$root/sim/fakeram_32x46.v"
  echo "$root/sim/fakeram_256x128.v"
  echo "$root/sim/ICGx2_ASAP7_75t_L.v"
  echo "$(realpath "$rtl/l1d_pkg.sv")"
  ls "$models"/asap7sc7p5t_*.v "$models"/empty.v
  echo "$build_path/cells.v"
  [ $level = l1d ] && [ $slice_model = stub ] && echo "$root/tests/scan/l1d_slice_stub.sv"
  for file in $netlists; do
    echo "$(realpath "$file")"
  done
  echo "$root/tests/scan/scan_shift_tb.sv"
} > $build/scan.f

# shift through every chain
make -s -f tools/sim.mk simulate-netlist LIST=$build/scan.f TOP=scan_shift_tb LOG=$build/scan.log
if [ $? -ne 0 ]; then
  tail -5 $build/scan.log
  pending_row "the simulation did not finish (log $build/scan.log)"
  finish
fi
if ! grep -q "^SCAN DONE chains $chains " $build/scan.log; then
  pending_row "the simulation printed no result for $chains chains"
  finish
fi
for ((chain = 0; chain < chains; chain++)); do
  line=$(grep -E "^SCAN chain $chain length [0-9]+ first_bit -?[0-9]+ checked [0-9]+ mismatches [0-9]+$" $build/scan.log)
  if [ -z "$line" ]; then
    pending_row "chain $chain has no result line"
    continue
  fi
  read -r _ _ _ _ length _ first _ checked _ mismatches <<< "$line"
  figures="length $length first_bit $first checked $checked mismatches $mismatches"
  if [ "$first" -eq "$length" ] && [ "$checked" -eq $((2 * length)) ] && [ "$mismatches" -eq 0 ]; then
    echo "PASS chain $chain $figures"
  else
    pending_row "chain $chain $figures"
  fi
done
finish
