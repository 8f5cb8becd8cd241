#!/usr/bin/env bash
# Unknown-value check of the top's outputs after reset, on the RTL and on the netlists
#
#   tests/xcheck/run.sh [--swap FILE]... [--top-netlist FILE] [--engine-netlist FILE] [--netlist-random]
set -u
cd "$(dirname "$0")/../.."
root=$PWD
out=$root/build/teststruct/xcheck
mkdir -p "$out"

swaps=()
top_netlist=
engine_netlist=
# random starts of a netlist run at the simulator's plain pace (ten minutes with one engine netlist)
netlist_random=0
while [ $# -gt 0 ]; do
  case "$1" in
    --swap) swaps+=("$(realpath "$2")"); shift 2 ;;
    --top-netlist) top_netlist=$(realpath "$2"); shift 2 ;;
    --engine-netlist) engine_netlist=$(realpath "$2"); shift 2 ;;
    --netlist-random) netlist_random=1; shift ;;
    *) echo "usage: $0 [--swap FILE]... [--top-netlist FILE] [--engine-netlist FILE] [--netlist-random]"; exit 2 ;;
  esac
done

passed=0
failed=0
record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1"
  fi
}

# RTL in the required order, with swapped files in place of their namesakes
rtl_files() {
  local skip_engine=$1
  {
    echo rtl/ecr_pkg.sv
    ls rtl/*_pkg.sv | grep -v '^rtl/ecr_pkg.sv$'
    ls rtl/*.sv | grep -v '_pkg.sv$'
  } | while read -r file; do
    if [ "$skip_engine" = 1 ] && [[ $(basename "$file") == ecr_engine* ]]; then
      continue
    fi
    local path=$root/$file
    for swap in "${swaps[@]}"; do
      if [ "$(basename "$swap")" = "$(basename "$file")" ]; then
        path=$swap
      fi
    done
    echo "$path"
  done
}

newest() {
  if [ $# -gt 0 ]; then
    ls -t "$@" | head -n 1
  fi
}

# simulate FILELIST NAME [OPTIONS]
simulate() {
  local list=$1 name=$2
  shift 2
  local log=$out/$name.log
  tools/simulate.sh --timescale 1ns/1ps "$@" -f "$list" tests/gate_mbist/tap_driver.sv tests/xcheck/tb_xcheck.sv \
    --top tb_xcheck --seed 1 > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
    grep -m 5 -E '^ERROR|: error' "$log"
    grep -E '^  [0-9]+ errors on ' "$log"
    return 1
  fi
  return 0
}

# RTL, four-state and from random states
{
  rtl_files 0
  ls "$root"/sim/macros/*.sv "$root"/sim/cells/*.sv
} > "$out/rtl.f"
simulate "$out/rtl.f" rtl
record "RTL, four-state" $?
for seed in 1 2 3; do
  simulate "$out/rtl.f" "rtl_random$seed" --random-start $seed ecr_top
  record "RTL, random start $seed" $?
done

# netlists with the kit's cell models
cells=$root/build/teststruct/kit
python3 tests/scan/kit_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$cells" || exit 1

if [ -z "$top_netlist" ]; then
  top_netlist=$(newest $(find -L build/flow* -path '*ecr_top*' \( -name '6_final.v' -o -name 'ecr_top.v' \) 2>/dev/null))
fi
if [ -z "$engine_netlist" ]; then
  engine_netlist=$(newest $(find -L build/flow* -path '*ecr_engine*' -name '6_final.v' 2>/dev/null))
fi
if [ -z "$engine_netlist" ]; then
  engine_netlist=$(newest $(find -L build/flow* -path '*ecr_engine*' -name 'ecr_engine.v' 2>/dev/null))
fi

if [ -n "$engine_netlist" ]; then
  echo "engine netlist: $engine_netlist"
  {
    rtl_files 1
    ls "$root"/sim/macros/*.sv
    realpath "$engine_netlist"
    cat "$cells/cells.f"
  } > "$out/mixed.f"
  simulate "$out/mixed.f" engine_netlist --no-specify
  record "RTL top with the engine netlist, four-state" $?
else
  echo "no engine netlist under build/flow*"
  record "RTL top with the engine netlist" 1
fi

if [ -n "$top_netlist" ]; then
  echo "top netlist: $top_netlist"
  {
    realpath "$top_netlist"
    if [ -n "$engine_netlist" ] && ! grep -q '^module ecr_engine\b' "$top_netlist"; then
      realpath "$engine_netlist"
    fi
    ls "$root"/sim/macros/*.sv
    cat "$cells/cells.f"
  } > "$out/netlist.f"
  simulate "$out/netlist.f" netlist --no-specify
  record "top netlist, four-state" $?
  if [ $netlist_random = 1 ]; then
    simulate "$out/netlist.f" netlist_random1 --no-specify --random-start 1 ecr_top
    record "top netlist, random start 1" $?
  fi
else
  echo "no top netlist under build/flow*"
  record "top netlist" 1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
