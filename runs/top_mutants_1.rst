Top, mutants on the frozen RTL
==============================

The sign-off command's mutant check was run alone on the top (``signoff run signoff/ecr_top.toml --only
mutants``) at commit 39b0bb4. It draws 30 mutants over all modules, the engine's included, and 20 more in
control logic, and runs the twelve bench runs against each. With no mutant on, every run passed. The
proofs that set aside equivalent mutants took up to 37 GB, and the whole check 35 minutes.

An earlier attempt stopped before any mutant: with no mutant on, every run that rebuilds data failed on
the RTL as the command's front end reads it, because that reader sized the offset of the merge packer's
variable part-select in nine bits. The packer now writes its chunks by constant part-selects (6affc7b).

The check fails its bars::

    FAIL  mutants      0 of 2 items passed, 2081 s
    fail all: 56.667 % (at least 85), 17 of 30 caught (2 others proved equivalent); see /var/cache/ecr-build/signoff_top_mut3/mutants/mutants.csv
    fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent); see /var/cache/ecr-build/signoff_top_mut3/mutants/mutants.csv
    note: survivor 1 (all): rtl/ecr_tracker_slots.sv:169: u_tracker.u_pipe.decide_select[12] stuck at 1 in 'decide_write & decide_rearm & decide_select[i]', in the logic of u_tracker.u_slots.stamp_q
    note: survivor 2 (all): rtl/ecr_tracker_wants.sv:91: bit 0 of a constant inverted in 'if (event_valid & event_accept) begin', in the logic of u_tracker.u_wants.holdoff_q (Yosys's $mux, pin B, bit 0 of 3)
    note: survivor 5 (all): rtl/ecr_tracker_decide.sv:232: bit 3 of the value after 'if (fields.jobs == 3'd0) begin' inverted in 'if (fields.jobs == 3'd0) begin', in the logic of u_tracker.u_pipe.u_decide.g_case[2].f (Yosys's $pmux, pin B, bit 3 of 8)
    note: survivor 6 (all): rtl/ecr_splitter.sv:84: u_tracker.u_splitter.desc_last[1] inverted in 'desc_last > 4'd11', in the logic of u_tracker.u_splitter.desc_malformed (Yosys's $gt, pin A, bit 1 of 4)
    note: survivor 7 (all): rtl/ecr_reset_sync.sv:20: u_engine0.u_landing.g_bank[0].u_sram.test_mode stuck at 1 as the condition of 'test_mode ? rst_n : (rst_n & release_stage2)', in the logic of u_apb_reset.rst_sync_n
    note: survivor 11 (all): rtl/ecr_engine_mbist.sv:150: bit 1 of the value after 'end else if (mbist_start) begin' stuck at 1 in 'if (!rst_n) begin', in the logic of u_engine3.u_mbist.fail_macro_q (Yosys's $mux, pin B, bit 1 of 2)
    note: survivor 17 (all): rtl/ecr_apb_regs.sv:68: u_apb_regs.paddr[11] stuck at 0 in 'paddr[11:9] == 3'd0', in the logic of u_apb_regs.in_range (Yosys's $logic_not, pin A, bit 2 of 3)
    note: survivor 18 (all): rtl/ecr_matrix_cache.sv:138: bit 2 of 'tag[i]' stuck at 0, in the logic of u_matrix_cache.match (Yosys's $memrd_v2, pin DATA, bit 2 of 16)
    note: survivor 91 (control): rtl/ecr_matrix_cache.sv:237: u_ingress.g_engine[0].u_column_stage.rst_n inverted as the condition of 'tag_holdoff <= 2'd0;', in the logic of u_matrix_cache.tag_holdoff
    note: survivor 93 (control): rtl/ecr_mbist_ctrl.sv:195: the arm 'if (start_event && (test_mode || start_refuse_sync || slots_busy)) begin' is never taken, in the logic of u_mbist_ctrl.fail_addr (Yosys's $pmux, pin S, bit 1 of 2)
    note: survivor 94 (control): rtl/ecr_tracker_pkg.sv:79: 'found[k-1][2*i] | found[k-1][2*i+1]' stuck at 1 in 'found[k-1][2*i] | found[k-1][2*i+1]', in the logic of u_tracker.u_wants.member_lowest
    note: survivor 95 (control): rtl/ecr_matrix_cache.sv:295: u_matrix_cache.commit_now stuck at 1 in 'commit_now && commit_index == 8'(i)', in the logic of u_matrix_cache.tag
    note: survivor 96 (control): rtl/ecr_engine_crc.sv:186: 's2_valid_q && s2_word_q == 3'd7' stuck at 1 as the condition of 'if (s2_valid_q && s2_word_q == 3'd7) begin', in the logic of u_engine3.u_crc.s3_final_q
    note: survivor 99 (control): rtl/ecr_engine_ingress.sv:72: u_engine2.u_ingress.accept stuck at 1 as the condition of 'if (accept) begin', in the logic of u_engine2.u_ingress.port_crc_q
    note: survivor 100 (control): rtl/ecr_tracker_slots.sv:125: 'alloc_valid & alloc_select[i]' stuck at 1 in 'if (!rst_sync_n) begin', in the logic of u_tracker.u_slots.gen_q
    note: survivor 101 (control): rtl/ecr_tracker_slots.sv:115: '~down' inverted, in the logic of u_tracker.u_slots.outstanding_q

All survivors, from mutants.csv:

* 1 (all): rtl/ecr_tracker_slots.sv:169: u_tracker.u_pipe.decide_select[12] stuck at 1 in 'decide_write & decide_rearm & decide_select[i]', in the logic of u_tracker.u_slots.stamp_q
* 2 (all): rtl/ecr_tracker_wants.sv:91: bit 0 of a constant inverted in 'if (event_valid & event_accept) begin', in the logic of u_tracker.u_wants.holdoff_q (Yosys's $mux, pin B, bit 0 of 3)
* 5 (all): rtl/ecr_tracker_decide.sv:232: bit 3 of the value after 'if (fields.jobs == 3'd0) begin' inverted in 'if (fields.jobs == 3'd0) begin', in the logic of u_tracker.u_pipe.u_decide.g_case[2].f (Yosys's $pmux, pin B, bit 3 of 8)
* 6 (all): rtl/ecr_splitter.sv:84: u_tracker.u_splitter.desc_last[1] inverted in 'desc_last > 4'd11', in the logic of u_tracker.u_splitter.desc_malformed (Yosys's $gt, pin A, bit 1 of 4)
* 7 (all): rtl/ecr_reset_sync.sv:20: u_engine0.u_landing.g_bank[0].u_sram.test_mode stuck at 1 as the condition of 'test_mode ? rst_n : (rst_n & release_stage2)', in the logic of u_apb_reset.rst_sync_n
* 11 (all): rtl/ecr_engine_mbist.sv:150: bit 1 of the value after 'end else if (mbist_start) begin' stuck at 1 in 'if (!rst_n) begin', in the logic of u_engine3.u_mbist.fail_macro_q (Yosys's $mux, pin B, bit 1 of 2)
* 17 (all): rtl/ecr_apb_regs.sv:68: u_apb_regs.paddr[11] stuck at 0 in 'paddr[11:9] == 3'd0', in the logic of u_apb_regs.in_range (Yosys's $logic_not, pin A, bit 2 of 3)
* 18 (all): rtl/ecr_matrix_cache.sv:138: bit 2 of 'tag[i]' stuck at 0, in the logic of u_matrix_cache.match (Yosys's $memrd_v2, pin DATA, bit 2 of 16)
* 20 (all): rtl/ecr_engine_crc.sv:171: u_engine1.u_crc.s2_entry_q[6] stuck at 1 in 's2_valid_q && s2_entry_q[e]', in the logic of u_engine1.u_crc.running_q
* 21 (all): rtl/ecr_tracker.sv:87: u_tracker.now_q[15] stuck at 0 (Yosys's $dff, pin Q, bit 15 of 21)
* 23 (all): rtl/ecr_engine_jobs.sv:144: u_engine3.u_jobs.act_set_q stuck at 0 in 'act_set_q == pend_set_q', in the logic of u_engine3.u_jobs.clear_hold
* 25 (all): rtl/ecr_apb_core_side.sv:123: the case match for 'if (request_sync && stale) begin' stuck at 1 as the condition of 'if (request_sync && stale) begin', in the logic of u_apb_regs.u_core_side.cfg_abandon
* 29 (all): rtl/ecr_regfile_128x64.sv:59: u_tracker.u_pipe.g_bank[1].u_context.macro_waddr[5] stuck at 1 in 'macro_wdata ^ macro_wmask ^ {48'd0, macro_wen, macro_ren, macro_waddr, macro_raddr}', in the logic of u_tracker.u_pipe.g_bank[1].u_context.bypass_q (Yosys's $xor, pin B, bit 12 of 16)
* 91 (control): rtl/ecr_matrix_cache.sv:237: u_ingress.g_engine[0].u_column_stage.rst_n inverted as the condition of 'tag_holdoff <= 2'd0;', in the logic of u_matrix_cache.tag_holdoff
* 93 (control): rtl/ecr_mbist_ctrl.sv:195: the arm 'if (start_event && (test_mode || start_refuse_sync || slots_busy)) begin' is never taken, in the logic of u_mbist_ctrl.fail_addr (Yosys's $pmux, pin S, bit 1 of 2)
* 94 (control): rtl/ecr_tracker_pkg.sv:79: 'found[k-1][2*i] | found[k-1][2*i+1]' stuck at 1 in 'found[k-1][2*i] | found[k-1][2*i+1]', in the logic of u_tracker.u_wants.member_lowest
* 95 (control): rtl/ecr_matrix_cache.sv:295: u_matrix_cache.commit_now stuck at 1 in 'commit_now && commit_index == 8'(i)', in the logic of u_matrix_cache.tag
* 96 (control): rtl/ecr_engine_crc.sv:186: 's2_valid_q && s2_word_q == 3'd7' stuck at 1 as the condition of 'if (s2_valid_q && s2_word_q == 3'd7) begin', in the logic of u_engine3.u_crc.s3_final_q
* 99 (control): rtl/ecr_engine_ingress.sv:72: u_engine2.u_ingress.accept stuck at 1 as the condition of 'if (accept) begin', in the logic of u_engine2.u_ingress.port_crc_q
* 100 (control): rtl/ecr_tracker_slots.sv:125: 'alloc_valid & alloc_select[i]' stuck at 1 in 'if (!rst_sync_n) begin', in the logic of u_tracker.u_slots.gen_q
* 101 (control): rtl/ecr_tracker_slots.sv:115: '~down' inverted, in the logic of u_tracker.u_slots.outstanding_q
* 109 (control): rtl/ecr_engine_mbist.sv:61: u_engine1.u_mbist.element_q[2] stuck at 0 in 'if (!op_end) begin', in the logic of u_engine1.u_mbist.element_q (Yosys's $mux, pin A, bit 2 of 3)

The survivors are open test gaps of the bench (listed in signoff/pending as ``ecr_top:mutants``). None has
a better test yet. mutants.csv with each mutant's verdict stays in the build folder of the run.
