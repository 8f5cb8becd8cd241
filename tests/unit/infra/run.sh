#!/usr/bin/env bash
# Unit tests of the clock controller, APB registers, TAP and MBIST controller, in both simulators.
# Each mutant plants one known bug in a copy of the RTL and must make the testbench fail.
set -u
cd "$(dirname "$0")/../../.."

build=build/unit_infra
mkdir -p "$build"
failed=0
passed=0

note() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok    $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2 (log in $3)"
  fi
}

# the simulator
tools/simulate.sh --timescale 1ps/1ps -f tests/unit/infra/files.f --top tb_infra --seed 1 > "$build/sim.log" 2>&1
grep -q "^4 passed, 0 failed" "$build/sim.log"
note $? "simulator run" "$build/sim.log"

# Verilator, incremental in its own folder
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
  --top-module tb_infra -Mdir "$build/verilator" -o tb_infra -f tests/unit/infra/files.f > "$build/verilator_build.log" 2>&1 \
  && "$build/verilator/tb_infra" > "$build/verilator.log" 2>&1
status=$?
grep -q "^4 passed, 0 failed" "$build/verilator.log" 2>/dev/null && [ "$status" -eq 0 ]
note $? "Verilator run" "$build/verilator.log"

mutant() {
  local name=$1 file=$2 expression=$3
  local folder="$build/mutants/$name"
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp rtl/*.sv "$folder/rtl/"
  sed -i "$expression" "$folder/rtl/$file"
  if cmp -s "rtl/$file" "$folder/rtl/$file"; then
    note 1 "mutant $name was not planted" "$folder"
    return
  fi
  sed "s|^rtl/|$folder/rtl/|" tests/unit/infra/files.f > "$folder/files.f"
  tools/simulate.sh --timescale 1ps/1ps -f "$folder/files.f" --top tb_infra --seed 1 > "$folder/sim.log" 2>&1
  local result=$?
  if [ "$result" -ne 0 ] && ! grep -q "^4 passed, 0 failed" "$folder/sim.log"; then
    note 0 "mutant $name caught" "$folder/sim.log"
  else
    note 1 "mutant $name not caught" "$folder/sim.log"
  fi
}

mutant three_capture_pulses ecr_clock_ctrl.sv "s/pulses_left <= 2'd2;/pulses_left <= 2'd3;/"
mutant capture_enable_in_shift ecr_clock_ctrl.sv "/end else if (shift_sync) begin/,+2 s/capture_enable <= 1'b0;/capture_enable <= 1'b1;/"
mutant capture_gate_without_latch ecr_clock_ctrl.sv "s/assign test_clk = shift_clk | capture_clk;/assign test_clk = shift_clk | (clk \& capture_enable);/"
mutant stale_request_executed ecr_apb_core_side.sv "s/stale <= 1'b1;/stale <= 1'b0;/"
mutant tdo_on_rising_edge ecr_tap.sv "s/always_ff @(negedge tck or/always_ff @(posedge tck or/"
mutant wrong_top_macro_number ecr_mbist_ctrl.sv "s/first_macro = FIRST_TOP_MACRO + 5'(macro);/first_macro = FIRST_TOP_MACRO;/"
mutant march_without_down_elements ecr_mbist_ctrl.sv "s/assign element_down = element == 3'd3 || element == 3'd4;/assign element_down = 1'b0;/"
mutant reset_release_after_one_edge ecr_reset_sync.sv "s/(~test_mode \& sync_stage2);/(~test_mode \& sync_stage1);/"
mutant tap_reset_waits_for_tck ecr_reset_sync.sv "s/always_ff @(posedge clk or negedge rst_n)/always_ff @(posedge clk)/"
mutant reset_port_past_the_flops ecr_reset_sync.sv "s/(~test_mode \& sync_stage2);/(~test_mode \& rst_n \& sync_stage2);/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
