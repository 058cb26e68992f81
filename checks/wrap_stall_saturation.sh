#!/bin/bash
set -uo pipefail
view=${1:-}
design=${2:-}
source=${ECO_SOURCE:-build/eco/source}
design_file=${WRAP_STALL_DESIGN:-designs/l1d_eco.json}
build=${WRAP_STALL_BUILD:-build/checks/wrap_stall/$view}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=$source/tb/l1d_wrap_stall_tb.sv
root=$PWD

finish() {
  echo "WRAP STALL SATURATION $1 $view${design:+ $design}"
  [ "$1" = PASS ]
  exit
}

fail() {
  echo "FAIL $1"
  finish FAIL
}

# files of a design description, taken from the RTL folder in use
rtl_files() {
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$1" |
    grep -v '/l1d_pkg.sv$' | sed -e "s#^$source/rtl/#$rtl/#" -e "s#^rtl/#$rtl/#" | while read -r file; do
      realpath "$file"
    done
}

case $view in
  rtl) rtl=${design:-$source/rtl} ;;
  netlist) rtl=$source/rtl ;;
  *) echo "usage: checks/wrap_stall_saturation.sh rtl [RTL_DIR] | netlist NETLIST"; exit 2 ;;
esac
for file in "$design_file" designs/l1d_slice.json "$bench" "$rtl/l1d_pkg.sv" sim/l1d_sim_pkg.sv \
  sim/fakeram_32x46.v sim/fakeram_256x128.v sim/ICGx2_ASAP7_75t_L.v; do
  [ -f "$file" ] || fail "missing input $file"
done
rm -rf "$build"
mkdir -p "$build"
list=$build/saturation.f
log=$build/saturation.log
{
  echo "-I$root/$build"
  echo "$root/sim/l1d_sim_pkg.sv"
  echo "$root/sim/fakeram_32x46.v"
  echo "$root/sim/fakeram_256x128.v"
  echo "$root/sim/ICGx2_ASAP7_75t_L.v"
  realpath "$rtl/l1d_pkg.sv"
} > "$list"
target=simulate

if [ $view = rtl ]; then
  rtl_files "$design_file" >> "$list" || fail "cannot list the RTL of $design_file"
else
  [ -n "$design" ] && [ -f "$design" ] || fail "no netlist${design:+ at $design}"
  [ -f "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no cell models in $models"

  # each counter flop is loaded through the table that holds its state: the data and clock nets of the
  # kit model's altos_dff, forced for one rising edge. cells of other thresholds wrap their rvt twin.
  python3 - "$design" "$models" > "$build/wrap_stall_load.svh" <<'EOF' || fail "$(tail -1 "$build/wrap_stall_load.svh")"
import glob, re, sys
netlist, models = sys.argv[1:3]
kit = "".join(open(path).read() for path in glob.glob(f"{models}/asap7sc7p5t_SEQ_*.v"))
flops = {}
for cell, half, bit in re.findall(r"^\s*(\w+)\s+\\u_perf_counters\.wrap_stall_(low|high)\[(\d+)\]\$_DFFE_PP_\s", open(netlist).read(), re.M):
    flops[(half, int(bit))] = cell
wanted = [(half, bit) for half in ("low", "high") for bit in range(16)]
missing = [f"{half}[{bit}]" for half, bit in wanted if (half, bit) not in flops]
if missing:
    print(f"no flop of the count for {' '.join(missing)} in {netlist}")
    sys.exit(1)
paths = []
for half, bit in wanted:
    cell = flops[(half, bit)]
    twin = re.sub(r"_(L|SL)$", "_R", cell)
    body = re.search(rf"module {twin} \(.*?endmodule", kit, re.S)
    if not body or not re.search(r"altos_dff \(int_fwire_IQN, notifier, delayed_CLK, int_fwire_d, xcr_0\)", body.group(0)) \
            or "buf (QN, int_fwire_IQN)" not in body.group(0):
        print(f"cell {cell} of wrap_stall_{half}[{bit}] keeps its state in a way that the load does not know")
        sys.exit(1)
    scope = f"dut.\\u_perf_counters.wrap_stall_{half}[{bit}]$_DFFE_PP_ " + (".base" if twin != cell else "")
    paths.append((scope, 16 * (half == "high") + bit))
print("  task automatic load_count(bit [31:0] value);")
print("    load_value = value;")
for scope, index in paths:
    print(f"    force {scope}.delayed_CLK = 1'b0;")
    print(f"    force {scope}.int_fwire_d = !load_value[{index}];")
print("    #0.02;")
for scope, _ in paths:
    print(f"    force {scope}.delayed_CLK = 1'b1;")
print("    #0.02;")
for scope, _ in paths:
    print(f"    release {scope}.delayed_CLK;")
    print(f"    release {scope}.int_fwire_d;")
print("  endtask")
EOF
  python3 tests/scan/cell_variants.py --models "$models" --defined sim/ICGx2_ASAP7_75t_L.v --out "$build/cells.v" "$design" \
    > "$build/cells.log" || fail "$(tail -1 "$build/cells.log")"
  {
    echo "+define+WRAP_STALL_NETLIST"
    ls "$models"/asap7sc7p5t_*.v "$models"/empty.v
    echo "$root/$build/cells.v"
    rtl_files designs/l1d_slice.json
    realpath "$design"
  } >> "$list"
  target=simulate-netlist
fi
realpath "$bench" >> "$list"

# 255 acquires, the count loaded with 0xFFFF_FFF0, one wait at the wrap of more than 16 cycles
make -s -f tools/sim.mk $target LIST="$list" TOP=l1d_wrap_stall_tb LOG="$log"
status=$?
grep -E '^WRAP STALL (ERROR|held|read)' "$log"
[ $status -eq 0 ] || fail "the simulation did not finish (log $log)"
grep -q '^WRAP STALL PASS$' "$log" || fail "the bench did not pass (log $log)"
finish PASS
