#!/usr/bin/env bash
# Unit tests of the channel stage, ingress, job bus, merge, matrix cache and macro wrappers in both
# simulators, lint of the top's own RTL, and mutants that plant one known bug each and must make the
# testbench fail.
set -u
cd "$(dirname "$0")/../../.."

build=build/unit_top
mkdir -p "$build"
failed=0
passed=0
seed=${SEED:-1}

note() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok    $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2 (log in $3)"
  fi
}

files() {
  local rtl=$1
  echo "$rtl/ecr_pkg.sv $rtl/ecr_clock_gate.sv $rtl/ecr_channel_stage.sv $rtl/ecr_ingress.sv $rtl/ecr_job_bus.sv"
  echo "$rtl/ecr_merge.sv $rtl/ecr_reset_sync.sv sim/cells/asap7_cells.sv sim/cells/ecr_infra_cells.sv"
  echo "$rtl/ecr_sram_256x128.sv"
  echo "$rtl/ecr_regfile_128x64.sv $rtl/ecr_matrix_cache.sv"
  echo "sim/macros/ecr_macro_faults_pkg.sv sim/macros/fakeram_256x128.sv sim/macros/fakeregfile_128x64.sv"
  echo "tests/unit/top/tb_ingress.sv tests/unit/top/tb_job_bus.sv tests/unit/top/tb_merge.sv"
  echo "tests/unit/top/tb_matrix_cache.sv tests/unit/top/tb_channel_stage.sv"
  echo "tests/unit/top/tb_macro_wrappers.sv tests/unit/top/tb_unit_top.sv"
}
files rtl > "$build/files.f"

# lint
lint() {
  local top=$1
  shift
  verilator --lint-only -Wall tests/unit/top/lint.vlt rtl/ecr_pkg.sv "$@" --top-module "$top" \
    > "$build/lint_$top.log" 2>&1
  note $? "lint $top" "$build/lint_$top.log"
}
gate="rtl/ecr_clock_gate.sv sim/cells/asap7_cells.sv"
lint ecr_channel_stage rtl/ecr_channel_stage.sv $gate
lint ecr_ingress rtl/ecr_ingress.sv rtl/ecr_channel_stage.sv $gate
lint ecr_job_bus rtl/ecr_job_bus.sv
lint ecr_merge rtl/ecr_merge.sv rtl/ecr_reset_sync.sv sim/cells/ecr_infra_cells.sv $gate
lint ecr_matrix_cache rtl/ecr_matrix_cache.sv rtl/ecr_sram_256x128.sv sim/macros/ecr_macro_faults_pkg.sv sim/macros/fakeram_256x128.sv
lint ecr_sram_256x128 rtl/ecr_sram_256x128.sv sim/macros/ecr_macro_faults_pkg.sv sim/macros/fakeram_256x128.sv
lint ecr_regfile_128x64 rtl/ecr_regfile_128x64.sv sim/macros/ecr_macro_faults_pkg.sv sim/macros/fakeregfile_128x64.sv
lint fakeram_256x128 sim/macros/ecr_macro_faults_pkg.sv sim/macros/fakeram_256x128.sv
lint fakeregfile_128x64 sim/macros/ecr_macro_faults_pkg.sv sim/macros/fakeregfile_128x64.sv

# The whole top: every error fails, and so does a warning in one of the files above or the top.
# Warnings in the other blocks stay in the log.
{
  ls rtl/*_pkg.sv
  ls rtl/*.sv | grep -v "_pkg.sv$"
  ls sim/cells/*.sv sim/macros/*.sv
} > "$build/top_files.f"
verilator --lint-only -Wall tests/unit/top/lint.vlt -f "$build/top_files.f" --top-module ecr_top \
  > "$build/lint_ecr_top.log" 2>&1
own_files="ecr_top|ecr_channel_stage|ecr_ingress|ecr_job_bus|ecr_merge|ecr_matrix_cache|ecr_sram_256x128|ecr_regfile_128x64|fakeram_256x128|fakeregfile_128x64"
grep -qE "^%Error: Exiting due to [0-9]+ warning|V e r i l a t i o n   R e p o r t" "$build/lint_ecr_top.log" \
  && ! grep -E "^%Error|^%Warning.*($own_files)\.sv" "$build/lint_ecr_top.log" \
  | grep -qv "^%Error: Exiting due to [0-9]* warning"
note $? "lint ecr_top" "$build/lint_ecr_top.log"

passes() {
  [ "$1" -eq 0 ] && grep -q "^PASS" "$2" && ! grep -q "FAIL" "$2"
}

# the simulator
tools/simulate.sh --timescale 1ns/1ps -f "$build/files.f" --top tb_unit_top --seed "$seed" > "$build/sim.log" 2>&1
passes $? "$build/sim.log"
note $? "simulator run, seed $seed" "$build/sim.log"

# Verilator
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
  --top-module tb_unit_top -Mdir "$build/verilator" -o tb_unit_top -f "$build/files.f" \
  > "$build/verilator_build.log" 2>&1 \
  && "$build/verilator/tb_unit_top" +verilator+seed+"$seed" > "$build/verilator.log" 2>&1
passes $? "$build/verilator.log"
note $? "Verilator run, seed $seed" "$build/verilator.log"

# each scoreboard must fail on a corrupted expectation
for unit in stage ingress job_bus merge matrix wrappers; do
  tools/simulate.sh --timescale 1ns/1ps -f "$build/files.f" --top tb_unit_top --seed "$seed" +break_$unit \
    > "$build/break_$unit.log" 2>&1
  ! passes $? "$build/break_$unit.log"
  note $? "corrupted $unit expectation caught" "$build/break_$unit.log"
done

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
  files "$folder/rtl" > "$folder/files.f"
  tools/simulate.sh --timescale 1ns/1ps -f "$folder/files.f" --top tb_unit_top --seed "$seed" > "$folder/sim.log" 2>&1
  ! passes $? "$folder/sim.log"
  note $? "mutant $name caught" "$folder/sim.log"
}

mutant beats_kept_in_quiet_time ecr_ingress.sv "s/assign keep = accept \& ~quiet_active \&/assign keep = accept \&/"
mutant ready_ignores_arriving_beat ecr_ingress.sv "s/assign arriving_stuck = keep \& queue_full_next\[arriving_engine\];/assign arriving_stuck = 1'b0;/"
mutant ready_ignores_drain ecr_ingress.sv "s/ - {1'b0, queue_pop\[e\]}) == 2'd2;/) == 2'd2;/"
mutant lane_ignores_stage_ready ecr_ingress.sv "s/assign word_sent\[e\] = lane_in_valid\[e\] \& lane_in_ready\[e\];/assign word_sent[e] = lane_in_valid[e];/"
mutant stage_overwrites_full_entry ecr_channel_stage.sv "s/      if (!full_q) begin/      if (1'b1) begin/"
mutant stage_ready_ignores_full ecr_channel_stage.sv "s/assign in_ready = ~full_q \& rst_local_n;/assign in_ready = rst_local_n;/"
mutant stage_pops_without_ready ecr_channel_stage.sv "s/assign pop = valid_q \& out_ready;/assign pop = valid_q;/"
mutant stage_takes_only_when_empty ecr_channel_stage.sv "s/assign in_ready = ~full_q/assign in_ready = ~valid_q/;s/assign push = in_valid \& ~full_q;/assign push = in_valid \& ~valid_q;/"
mutant stage_ready_in_reset ecr_channel_stage.sv "s/assign in_ready = ~full_q \& rst_local_n;/assign in_ready = ~full_q;/"
mutant stall_valid_loads_without_ready ecr_channel_stage.sv "s/      end else if (load) begin/      end else begin/"
mutant stall_data_loads_without_ready ecr_channel_stage.sv "s/      .enable(load),/      .enable(1'b1),/"
mutant stall_ready_ignores_out_ready ecr_channel_stage.sv "s/assign in_ready = load;/assign in_ready = ~valid_q;/"
mutant stall_keeps_beat_in_reset ecr_channel_stage.sv "/g_stall/,/g_queue/s/valid_q <= 1'b0;/valid_q <= valid_q;/"
mutant bus_fixed_priority ecr_job_bus.sv "s/last_grant_q <= grant;/last_grant_q <= last_grant_q;/"
mutant hold_one_cycle_short ecr_job_bus.sv "s/return 4'(2 + OUT_STAGES + BACK_STAGES + 2 \* engine);/return 4'(1 + OUT_STAGES + BACK_STAGES + 2 * engine);/"
mutant no_hold_after_clear ecr_job_bus.sv "s/(source_decode\[e\] | (in_op\[2\*e +: 2\] == OP_CLEAR))/source_decode[e]/"
mutant grant_one_cycle_late ecr_job_bus.sv "s/assign eligible = in_valid \& ready_q \& ~held;/logic [3:0] seen_q;\n  always_ff @(posedge clk) seen_q <= in_valid;\n  assign eligible = in_valid \& ready_q \& ~held \& seen_q;/"
mutant coef_eighths_reversed ecr_job_bus.sv "s/48\*part_q\[e\]\[2:0\]/48*(3'd7 - part_q[e][2:0])/"
mutant meta_left_off_decode ecr_job_bus.sv "s/: {12'd0, in_meta\[36\*e +: 36\]};/: '0;/"
mutant record_fields_unmasked ecr_merge.sv "s/record_data <= rec_data \& RECORD_FIELDS;/record_data <= rec_data;/"
mutant fixed_priority ecr_merge.sv "s/last_grant <= winner;/last_grant <= last_grant;/"
mutant output_pops_without_ready ecr_merge.sv "s/assign output_pop = output_valid \& rdat_ready;/assign output_pop = output_valid;/"
mutant output_overwrites_full_entry ecr_merge.sv "s/assign output_load = ~output_valid | rdat_ready;/assign output_load = 1'b1;/"
mutant output_fills_only_when_empty ecr_merge.sv "s/assign request = {record_valid, pack_full};/assign request = {record_valid, pack_full} \& {SOURCES{~output_valid}};/"
mutant chunks_in_wrong_order ecr_merge.sv "s/{egr_word\[3\*e\], egr_half\[e\]}/{egr_half[e], egr_word[3*e]}/"
mutant commit_takes_lookup_port ecr_matrix_cache.sv "s/assign commit_now = commit_pending \& ~lookup_read;/assign commit_now = commit_pending;/"
mutant coefficient_write_keeps_valid ecr_matrix_cache.sv "s/entry_valid\[i\] <= 1'b0;/entry_valid[i] <= entry_valid[i];/"
mutant highest_duplicate_wins ecr_matrix_cache.sv "s/for (int k = 3; k >= 0; k--) begin/for (int k = 0; k < 4; k++) begin/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
