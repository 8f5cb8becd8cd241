#!/usr/bin/env bash
# Unit tests of the decode engine in the simulator and in Verilator
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
cd "$root"
out="build/unit_engine"
mkdir -p "$out"
files="tests/unit/engine/files.f"
seed="${SEED:-1}"
fails=0
passes=0

check() {
  local name="$1"
  local log="$2"
  shift 2
  if "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    grep -E "^(latency|stream|early|CLEAR|job port|mbist|PASS)" "$log" | sed "s/^/  /"
    echo "pass: $name"
    passes=$((passes + 1))
  else
    tail -20 "$log"
    echo "FAIL: $name (log $log)"
    fails=$((fails + 1))
  fi
}

for columns in 32 16; do
  check "simulator, BYTE_COLUMNS=$columns" "$out/sim_$columns.log" \
    tools/simulate.sh --timescale 1ns/1ps -f "$files" tests/unit/engine/tb_engine.sv --top tb_engine \
      -G BYTE_COLUMNS=$columns --seed "$seed"
done

# MBIST with a planted macro fault. The fault is a parameter of a macro model deep in the engine,
# set by a defparam that Verilator does not take, so this run is in the simulator only.
check "simulator, MBIST planted fault" "$out/sim_fault.log" \
  tools/simulate.sh --timescale 1ns/1ps -f "$files" tests/unit/engine/tb_engine_fault.sv \
    --top tb_engine_fault --seed "$seed"

# The bench must fail when one expected bit is flipped.
if tools/simulate.sh --timescale 1ns/1ps -f "$files" tests/unit/engine/tb_engine.sv --top tb_engine \
     --seed "$seed" +break_expect > "$out/sim_broken.log" 2>&1; then
  echo "FAIL: the bench passed with a corrupted expected word"
  fails=$((fails + 1))
elif grep -q "egress mismatch" "$out/sim_broken.log"; then
  echo "pass: the bench rejects a corrupted expected word"
  passes=$((passes + 1))
else
  tail -20 "$out/sim_broken.log"
  echo "FAIL: the corrupted run failed for another reason"
  fails=$((fails + 1))
fi

# Verilator; the loop limits keep the bench's inlined tasks from unrolling into huge C++, and
# the C++ is built without optimization because the run is short.
rm -rf "$out/obj_tb"
verilator --binary --timing -j 2 --unroll-count 4 --unroll-stmts 64 --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -f "$files" tests/unit/engine/tb_engine.sv \
  --top-module tb_engine -Mdir "$out/obj_tb" > "$out/verilator_build.log" 2>&1 \
  || { tail -20 "$out/verilator_build.log"; echo "FAIL: Verilator build"; fails=$((fails + 1)); }
if [ -x "$out/obj_tb/Vtb_engine" ]; then
  check "Verilator, BYTE_COLUMNS=32" "$out/verilator_32.log" \
    "$out/obj_tb/Vtb_engine" "+verilator+seed+$seed"
fi

echo "$passes passed, $fails failed"
[ "$fails" -eq 0 ]
