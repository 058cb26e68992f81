#!/bin/bash
set -uo pipefail
level=${1:-}
views=${2:-rtl netlist}
build=${RESET_BUILD:-${SCAN_WORK:-build/scan}/$level}
rtl=${RTL_DIR:-rtl}
slice_model=${SLICE_MODEL:-rtl}
pending=${PENDING:-${CHECK_WORK:-build/checks}/pending_scan.txt}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
key=reset-x-$level
root=$PWD
build_path=$build
[[ $build = /* ]] || build_path=$root/$build
status=0

pending_row() {
  echo "FAIL $1"
  printf '%-28s %s\n' "$key" "$1" >> "$pending"
  status=1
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

# the RTL files of a level, from its design description, taken from the RTL folder in use
rtl_files() {
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" designs/$1.json |
    grep -v '/l1d_pkg.sv$' | sed "s#^rtl/#$rtl/#" | while read -r file; do
      echo "$(realpath "$file")"
    done
}

mkdir -p "$(dirname "$pending")" "$build"
touch "$pending"
grep -v "^$key " "$pending" > "$pending.new"
mv "$pending.new" "$pending"

case $level in
  l1d_slice) controls="req_credit rsp_valid mreq_valid fill_credit sweep_done evt_hit evt_miss $(printf 'scan_out[%d] ' {0..3})" ;;
  l1d) controls="lsu_req_ready wb_valid l2_req_valid l2_fill_ready ahb_hreadyout ahb_hresp $(printf 'scan_out[%d] ' {0..39})" ;;
  *) echo "usage: checks/reset_x.sh l1d_slice|l1d [rtl|netlist]"; exit 2 ;;
esac
for file in designs/$level.json designs/l1d_slice.json tests/scan/reset_x_tb.sv sim/l1d_sim_pkg.sv sim/ICGx2_ASAP7_75t_L.v "$rtl/l1d_pkg.sv"; do
  if [ ! -f "$file" ]; then
    pending_row "missing input $file"
    exit 1
  fi
done

for view in $views; do
  list=$build/reset_$view.f
  log=$build/reset_$view.log
  {
    [ $level = l1d ] && echo "+define+RESET_TOP"
    echo "$root/sim/l1d_sim_pkg.sv"
    echo "$root/sim/fakeram_32x46.v"
    echo "$root/sim/fakeram_256x128.v"
    echo "$root/sim/ICGx2_ASAP7_75t_L.v"
    echo "$(realpath $rtl/l1d_pkg.sv)"
  } > $list
  target=simulate

  case $view in
    rtl)
      rtl_files $level >> $list
      ;;
    netlist)
      netlist=${NETLIST:-$(level_netlist $level)}
      if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
        pending_row "$view no netlist of $level to simulate"
        continue
      fi
      echo "$view $netlist"
      netlists=$netlist
      if [ $level = l1d ]; then
        if [ $slice_model = netlist ]; then
          netlists="$netlist $(level_netlist l1d_slice)"
        else
          rtl_files l1d_slice >> $list
        fi
        echo "$view slice as $slice_model"
      fi
      if [ ! -f "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
        pending_row "$view no cell models in $models"
        continue
      fi
      python3 tests/scan/cell_variants.py --models "$models" --defined sim/ICGx2_ASAP7_75t_L.v --out $build/reset_cells.v $netlists > $build/reset_cells.log
      if [ $? -ne 0 ]; then
        cat $build/reset_cells.log
        pending_row "$view cell models incomplete"
        continue
      fi
      {
        ls "$models"/asap7sc7p5t_*.v "$models"/empty.v
        echo "$build_path/reset_cells.v"
        for file in $netlists; do
          echo "$(realpath "$file")"
        done
      } >> $list
      target=simulate-netlist
      ;;
    *)
      echo "unknown view $view"
      exit 2
      ;;
  esac
  echo "$root/tests/scan/reset_x_tb.sv" >> $list

  # both resets at their minimum length from an all-X start, then 200 cycles of idle inputs
  make -s -f tools/sim.mk $target LIST=$list TOP=reset_x_tb LOG=$log
  if [ $? -ne 0 ]; then
    tail -5 $log
    pending_row "$view the simulation did not finish (log $log)"
    continue
  fi
  done_line=$(grep -E '^RESET DONE cycles [0-9]+$' $log)
  if [ -z "$done_line" ]; then
    pending_row "$view the simulation printed no result"
    continue
  fi
  cycles=${done_line##* }
  for name in $controls; do
    if ! grep -qF "RESET control $name checked" $log; then
      pending_row "$view $name has no result line"
    fi
  done
  lines=$(grep -cE '^RESET (control|data) ' $log)
  parsed=0
  while read -r _ kind name _ checked _ unknown _ first _ nonzero; do
    parsed=$((parsed + 1))
    figures="checked $checked unknown $unknown nonzero $nonzero"
    [ "$unknown" -gt 0 ] && figures="$figures first at $first ns after release"
    if [ "$unknown" -eq 0 ] && { [ $kind = data ] || [ "$checked" -eq $((2 * cycles)) ]; }; then
      echo "PASS $view $kind $name $figures"
    else
      pending_row "$view $kind $name $figures"
    fi
  done < <(grep -E '^RESET (control|data) [^ ]+ checked [0-9]+ unknown [0-9]+ first_unknown_ns -?[0-9.]+ nonzero [0-9]+$' $log)
  if [ $parsed -ne $lines ] || [ $parsed -eq 0 ]; then
    pending_row "$view $((lines - parsed)) result lines cannot be parsed"
  fi
done

if [ $status -eq 0 ]; then
  echo "RESET X PASS $level"
else
  echo "RESET X FAIL $level"
fi
exit $status
