#!/usr/bin/env bash
# MBIST through the TAP on the RTL and on the netlists, clean and with planted macro faults
#
#   tests/gate_mbist/run.sh [--mislabel] [--top-netlist FILE] [--engine-netlist FILE]
set -u
cd "$(dirname "$0")/../.."
root=$PWD
out=$root/build/teststruct/gate_mbist
mkdir -p "$out"

# --mislabel plants a fault in the clean run and expects the wrong address in the others
mislabel=0
top_netlist=
engine_netlist=
while [ $# -gt 0 ]; do
  case "$1" in
    --mislabel) mislabel=1; shift ;;
    --top-netlist) top_netlist=$(realpath "$2"); shift 2 ;;
    --engine-netlist) engine_netlist=$(realpath "$2"); shift 2 ;;
    *) echo "usage: $0 [--mislabel] [--top-netlist FILE] [--engine-netlist FILE]"; exit 2 ;;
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

newest() {
  if [ $# -gt 0 ]; then
    ls -t "$@" | head -n 1
  fi
}

# Planted faults: name, macro instance below the top, word address, bit, reported macro number.
# An engine macro's path starts with the engine instance, which is a module of its own in every view.
cases=(
  "clean - 0 0 0"
  "engine1_landing1 u_engine1/u_landing.g_bank[1].u_sram.u_macro 37 200 5"
  "matrix1 u_matrix_cache.g_macro[1].u_sram.u_macro 200 5 17"
  "context1 u_tracker.u_pipe.g_bank[1].u_context.u_macro 17 63 20"
)

# Hierarchical name of a macro instance: RTL names as they are, netlist names escaped as flat names
# inside each module that synthesis flattened.
instance_path() {
  local view=$1 path=$2
  local name="tb_gate_mbist.dut"
  local part
  IFS=/ read -r -a parts <<< "$path"
  for part in "${parts[@]}"; do
    if [ "$view" = rtl ] || [[ $part != *.* ]]; then
      name="$name.$part"
    else
      name="$name.\\$part "
    fi
  done
  echo "$name"
}

# run_case TAG NAMES FILELIST CASE...; NAMES is rtl or netlist
run_case() {
  local tag=$1 view=$2 list=$3 name=$4 path=$5 address=$6 bit=$7 macro=$8
  local plant=$out/${tag}_$name.sv
  local expect_fail=1 expect_addr=$address
  local options=()

  {
    echo "module fault_plant;"
    if [ "$name" = clean ]; then
      expect_fail=0
      if [ $mislabel = 1 ]; then
        local target
        target=$(instance_path "$view" "u_engine0/u_outbuf.u_sram.u_macro")
        echo "  defparam $target.FAULT_ADDR = 3;"
      fi
    else
      local target
      target=$(instance_path "$view" "$path")
      echo "  defparam $target.FAULT_ADDR = $address;"
      echo "  defparam $target.FAULT_BIT = $bit;"
      if [ $mislabel = 1 ]; then
        expect_addr=$((address + 1))
      fi
    fi
    echo "endmodule"
  } > "$plant"

  if [ "$tag" != rtl ]; then
    options+=(--no-specify)
  fi
  local log=$out/${tag}_$name.log
  tools/simulate.sh --timescale 1ns/1ps "${options[@]}" -f "$list" tests/gate_mbist/tap_driver.sv \
    tests/gate_mbist/tb_gate_mbist.sv "$plant" --top tb_gate_mbist --top fault_plant --seed 1 \
    +expect_fail=$expect_fail +expect_macro=$macro +expect_addr=$expect_addr > "$log" 2>&1
  local status=$?
  grep '^MBIST status' "$log"
  if [ $status -ne 0 ] || ! grep -q '^MBIST PASS' "$log"; then
    grep -m 5 -E '^ERROR|: error' "$log"
    return 1
  fi
  return 0
}

run_view() {
  local view=$1 list=$2 label=$3
  local entry
  for entry in "${cases[@]}"; do
    read -r name path address bit macro <<< "$entry"
    run_case "$view" "$view" "$list" "$name" "$path" "$address" "$bit" "$macro"
    record "$label, $name" $?
  done
}

# RTL
{
  echo "$root/rtl/ecr_pkg.sv"
  ls "$root"/rtl/*_pkg.sv | grep -v '/ecr_pkg.sv$'
  ls "$root"/rtl/*.sv | grep -v '_pkg.sv$'
  ls "$root"/sim/macros/*.sv "$root"/sim/cells/*.sv
} > "$out/rtl.f"
run_view rtl "$out/rtl.f" "RTL"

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
    echo "$root/rtl/ecr_pkg.sv"
    ls "$root"/rtl/*_pkg.sv | grep -v '/ecr_pkg.sv$'
    ls "$root"/rtl/*.sv | grep -v '_pkg.sv$' | grep -v '/ecr_engine'
    ls "$root"/sim/macros/*.sv
    realpath "$engine_netlist"
    cat "$cells/cells.f"
  } > "$out/mixed.f"
  # only the engine is a netlist here, so the top's macros keep their RTL names
  for entry in "${cases[@]}"; do
    read -r name path address bit macro <<< "$entry"
    view=rtl
    if [[ $path == u_engine* || $name == clean ]]; then
      view=netlist
    fi
    run_case mixed "$view" "$out/mixed.f" "$name" "$path" "$address" "$bit" "$macro"
    record "RTL top with the engine netlist, $name" $?
  done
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
  run_view netlist "$out/netlist.f" "top netlist"
else
  echo "no top netlist under build/flow*"
  record "top netlist" 1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
