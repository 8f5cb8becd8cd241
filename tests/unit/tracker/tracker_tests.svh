// Directed tests of the stripe tracker, included in tb_tracker

  // latency monitors
  longint error_cycle;
  longint parity_cycle;
  int     outside_reads;
  int     stale_pulses;

  always @(posedge clk) begin
    if (rst_sync_n) begin
      if (scpl_valid && scpl_data[33:32] != 2'd0 && error_cycle < 0) error_cycle = cycle;
      if (sreq_valid && sreq_data[19:18] == 2'd1 && sreq_data[13:10] >= 4'd12 && parity_cycle < 0) begin
        parity_cycle = cycle;
      end
      if (sreq_valid && sreq_ready && sreq_data[19:18] == 2'd1 && sreq_data[13:10] >= 4'd4
          && sreq_data[13:10] < 4'd12) begin
        outside_reads++;
      end
      if (cnt_stale_pulse) stale_pulses++;
    end
  end

  task automatic start(input string name, input int quiet);
    $display("TEST %s", name);
    defaults();
    cfg_deadline = 16'd600;
    cfg_abandon = 20'd4000;
    reset_dut(quiet);
    error_cycle = -1;
    parity_cycle = -1;
    outside_reads = 0;
    stale_pulses = 0;
  endtask

  longint accept_cycle;

  always @(posedge clk) begin
    if (rst_sync_n && desc_valid && desc_ready) accept_cycle = cycle;
  end

  task automatic test_ordinary();
    start("ordinary", 64);
    send(0, 11, 0, 2, 1);
    while (!sreq_valid) @(posedge clk);
    $display("  descriptor accepted to first sreq_valid: %0d cycles", cycle - accept_cycle);
    if (cycle - accept_cycle > 3) fail("first original read later than 3 cycles");
    wait_records(1, 3000);
    expect_record(1, 0, 12'h000, 12'h000);
    if (survivor_reads != 0) fail("survivor reads in an ordinary read");
    if (original_reads != 12) fail($sformatf("%0d original reads, expected 12", original_reads));
    wait_idle(1000);
  endtask

  task automatic test_one_error();
    start("one_error", 64);
    orig_error[3] = 1;
    send(0, 11, 2, 2, 2);
    wait_records(1, 3000);
    expect_record(2, 0, 12'h008, 12'h000);
    if (parity_cycle - error_cycle > 5 || parity_cycle < 0) begin
      fail($sformatf("error completion to parity request took %0d cycles", parity_cycle - error_cycle));
    end else begin
      $display("  error completion to parity request: %0d cycles", parity_cycle - error_cycle);
    end
    if (survivor_reads != 24 || parity_reads != 2) fail($sformatf("%0d survivor reads, %0d parity", survivor_reads, parity_reads));
    if (decodes != 2) fail($sformatf("%0d decodes, expected 2", decodes));
    wait_idle(1000);
  endtask

  task automatic test_timeout();
    start("timeout", 64);
    cfg_abandon = 20'd2500;
    orig_lost[5] = 1;
    send(0, 11, 0, 1, 3);
    wait_records(1, 4000);
    expect_record(3, 0, 12'h020, 12'h000);
    // the lost original holds the slot until it is abandoned and quarantined
    if (!slots_busy) fail("slot freed with a read outstanding");
    wait_idle(6000);
  endtask

  task automatic test_late_before_commit();
    start("late_before_commit", 64);
    land_delay = 450;
    orig_error[2] = 1;
    orig_delay[5] = 1000;
    send(0, 11, 0, 1, 4);
    wait_records(1, 5000);
    expect_record(4, 0, 12'h004, 12'h000);
    if (decodes != 1) fail($sformatf("%0d decodes, expected 1", decodes));
    wait_idle(2000);
  endtask

  task automatic test_late_drops_job();
    start("late_drops_job", 64);
    land_delay = 450;
    orig_delay[5] = 1000;
    send(0, 11, 0, 1, 5);
    wait_records(1, 5000);
    expect_record(5, 0, 12'h000, 12'h000);
    if (decodes != 0) fail($sformatf("%0d decodes, expected none", decodes));
    wait_idle(3000);
    if (clears == 0) fail("dropped job not cleared");
  endtask

  task automatic test_late_after_commit();
    start("late_after_commit", 64);
    land_delay = 200;
    decode_cycles = 300;
    orig_delay[5] = 1250;
    send(0, 11, 0, 2, 6);
    wait_records(1, 5000);
    expect_record(6, 0, 12'h020, 12'h020);
    if (decodes != 2) fail($sformatf("%0d decodes, expected 2", decodes));
    wait_idle(2000);
  endtask

  task automatic test_back_to_back();
    int low;
    start("back_to_back", 64);
    send(0, 11, 0, 2, 10);
    while (!scpl_valid) @(posedge clk);
    // one descriptor a cycle while the completions of parent 10 arrive one a cycle
    low = 0;
    for (int i = 0; i < 8; i++) begin
      parents[11 + i] = '{open: 1, first: 0, last: 11, segment: 0, segments: 2,
                          decodes_out: 0, records: 0, record: '0};
      @(negedge clk);
      desc_valid = 1'b1;
      desc_data = descriptor(0, 11, 0, 2, 11 + i);
      if (!desc_ready) low++;
      while (!desc_ready) @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    desc_valid = 1'b0;
    if (low != 0) fail($sformatf("desc_ready low in %0d of 8 cycles", low));
    wait_records(9, 4000);
    for (int i = 10; i < 19; i++) expect_record(i, 0, 12'h000, 12'h000);
    if (stale_pulses != 0) fail("completions dropped as stale");
    wait_idle(1000);
  endtask

  task automatic test_five_erasures();
    start("five_erasures", 64);
    for (int s = 0; s < 5; s++) orig_error[s] = 1;
    orig_delay[4] = 80;
    send(0, 11, 0, 1, 20);
    wait_records(1, 3000);
    expect_record(20, 1, 12'h000, 12'h000);
    if (decodes != 0) fail("decode after a fifth erasure");
    wait_idle(3000);
  endtask

  task automatic test_short_read();
    start("short_read", 64);
    orig_error[2] = 1;
    send(0, 3, 0, 2, 21);
    wait_records(1, 3000);
    expect_record(21, 0, 12'h004, 12'h000);
    if (original_reads != 4) fail($sformatf("%0d original reads, expected 4", original_reads));
    if (survivor_reads != 24) fail($sformatf("%0d survivor reads, expected 24", survivor_reads));
    if (outside_reads != 16) fail($sformatf("%0d survivor reads of shards 4 to 11, expected 16", outside_reads));
    wait_idle(1000);
  endtask

  task automatic test_malformed();
    start("malformed", 64);
    send(5, 3, 0, 1, 22);
    send(0, 12, 0, 1, 23);
    send(0, 11, 10, 8, 24);
    wait_records(3, 200);
    expect_record(22, 4, 12'h000, 12'h000);
    expect_record(23, 4, 12'h000, 12'h000);
    expect_record(24, 4, 12'h000, 12'h000);
    if (original_reads != 0) fail("reads for a malformed descriptor");
  endtask

  int shard_reads [16];

  always @(posedge clk) begin
    if (rst_sync_n && sreq_valid && sreq_ready && sreq_data[19:18] == 2'd1) shard_reads[sreq_data[13:10]]++;
  end

  task automatic test_crc_restart();
    start("crc_restart", 64);
    for (int i = 0; i < 16; i++) shard_reads[i] = 0;
    orig_error[3] = 1;
    crc_bad_count[7] = 1;
    send(0, 11, 0, 1, 25);
    wait_records(1, 3000);
    expect_record(25, 0, 12'h008, 12'h000);
    if (decodes != 1) fail($sformatf("%0d decodes, expected 1", decodes));
    if (clears == 0) fail("no CLEAR on the restart");
    if (survivor_reads != 24) fail($sformatf("%0d survivor reads, expected 24", survivor_reads));
    if (shard_reads[7] != 1) fail($sformatf("shard 7 read %0d times after its CRC failure, expected once", shard_reads[7]));
    wait_idle(1000);
  endtask

  task automatic test_second_deadline();
    start("second_deadline", 64);
    cfg_abandon = 20'd3000;
    orig_error[3] = 1;
    surv_lost[12] = 1;
    surv_lost_count[12] = 2;
    send(0, 11, 0, 1, 26);
    wait_records(1, 5000);
    expect_record(26, 2, 12'h000, 12'h000);
    if (decodes != 0) fail("decode after a second missed deadline");
    wait_idle(8000);
  endtask

  task automatic test_matrix_miss();
    start("matrix_miss", 64);
    orig_error[9] = 1;
    miss_count = 1;
    send(0, 11, 0, 1, 27);
    wait_records(1, 3000);
    expect_record(27, 0, 12'h200, 12'h000);
    if (lookups != 2) fail($sformatf("%0d lookups, expected 2", lookups));
    wait_idle(1000);
  endtask

  task automatic test_quiet();
    start("quiet_time", 300);
    if (quiet_active) fail("quiet time still active");
    // a completion during the quiet time is dropped
    rst_sync_n = 1'b0;
    repeat (2) @(posedge clk);
    rst_sync_n = 1'b1;
    @(posedge clk);
    if (!quiet_active || desc_ready) fail("quiet time not active after reset");
    repeat (50) @(posedge clk);
    if (!quiet_active || desc_ready) fail("quiet time ended early");
    while (quiet_active) @(posedge clk);
    mbist_lock = 1'b1;
    @(posedge clk);
    if (desc_ready) fail("desc_ready high under mbist_lock");
    mbist_lock = 1'b0;
  endtask

  // Protocol model, commit before originals: an original still outstanding when the survivors
  // have landed must hold the commit, or its later error leaves a shard that is never rebuilt
  task automatic test_wait_originals();
    start("wait_originals", 64);
    orig_error[2] = 1;
    orig_error[5] = 1;
    orig_delay[5] = 300;
    send(0, 11, 0, 2, 30);
    wait_records(1, 4000);
    expect_record(30, 0, 12'h024, 12'h000);
    if (decodes != 2) fail($sformatf("%0d decodes, expected 2", decodes));
    wait_idle(3000);
  endtask

  // Protocol model, attempt value reused: restarts of one segment set take attempt values the slot
  // has not used on the engine of the new claim
  longint last_survivor_issue;
  longint third_claim;
  int     claims_seen;

  always @(posedge clk) begin
    if (rst_sync_n) begin
      if (sreq_valid && sreq_ready && sreq_data[19:18] == 2'd1) last_survivor_issue = cycle;
      for (int e = 0; e < 4; e++) begin
        if (job_valid[e] && job_ready[e] && job_op[2*e +: 2] == OP_CLAIM) begin
          claims_seen++;
          if (claims_seen == 3) third_claim = cycle - last_survivor_issue;
        end
      end
    end
  end

  task automatic test_attempt_wait();
    start("attempt_wait", 600);
    claims_seen = 0;
    third_claim = -1;
    orig_error[3] = 1;
    slow_first_shard = 9;
    slow_first_extra = 400;
    crc_bad_count[7] = 1;
    crc_bad_skip[8] = 1;
    crc_bad_count[8] = 1;
    send(0, 11, 0, 1, 31);
    wait_records(1, 6000);
    expect_record(31, 0, 12'h008, 12'h000);
    if (claims_seen != 3) fail($sformatf("%0d claims, expected 3", claims_seen));
    wait_idle(3000);
  endtask

  // The same with engines 1 to 3 refusing jobs. Three parent reads first leave a CLAIM stuck in
  // the job register of each of them, so every later claim goes to engine 0, and the third claim
  // of parent 35 would reuse the owner of its first there: it waits for the quiet time.
  task automatic test_attempt_wait_one_engine();
    start("attempt_wait_one_engine", 600);
    cfg_deadline = 16'd3000;
    cfg_abandon = 20'd60000;
    hold_job_ready = 4'b1110;
    orig_error[10] = 1;
    send(0, 10, 0, 1, 36);
    send(0, 10, 0, 1, 37);
    send(0, 10, 0, 1, 38);
    send(0, 10, 0, 1, 39);
    repeat (200) @(posedge clk);
    orig_error[10] = 0;
    claims_seen = 0;
    third_claim = -1;
    orig_error[3] = 1;
    slow_first_shard = 9;
    slow_first_extra = 400;
    crc_bad_count[7] = 1;
    crc_bad_skip[8] = 1;
    crc_bad_count[8] = 1;
    send(0, 11, 0, 1, 35);
    for (int waited = 0; parents[35].records == 0 && waited < 12000; waited++) @(posedge clk);
    expect_record(35, 0, 12'h008, 12'h000);
    if (claims_seen != 3) fail($sformatf("%0d claims on engine 0, expected 3", claims_seen));
    if (third_claim < 600 - 64) fail($sformatf("third claim %0d cycles after the last survivor read", third_claim));
    hold_job_ready = 4'b0000;
  endtask

  // Protocol model, slot reuse with survivor beats in flight: a slot whose landing set was dropped
  // may still have beats in flight, so it is quarantined for the quiet time; a clean slot is not
  task automatic test_beat_quarantine();
    longint recorded;
    start("beat_quarantine", 500);
    send(0, 11, 0, 1, 32);
    wait_records(1, 3000);
    recorded = cycle;
    wait_idle(1000);
    if (cycle - recorded > 400) fail($sformatf("clean slot freed %0d cycles after its record", cycle - recorded));
    land_delay = 450;
    orig_delay[5] = 1000;
    send(0, 11, 0, 1, 33);
    wait_records(2, 5000);
    recorded = cycle;
    expect_record(33, 0, 12'h000, 12'h000);
    wait_idle(3000);
    if (cycle - recorded < 500 - 64) fail($sformatf("slot with a dropped set freed %0d cycles after its record", cycle - recorded));
  endtask

  // Pipeline model, new slot while its last update is in the pipeline: a slot is set up again only
  // once the last update of its previous read has left the pipeline. We fill all but two slots so the freed slot is
  // taken again at once.
  task automatic test_free_after_write();
    start("free_after_write", 64);
    cfg_deadline = 16'hFFFF;
    cfg_abandon = 20'hFFFFF;
    orig_lost[11] = 1;
    for (int i = 0; i < 254; i++) begin
      send(11, 11, 0, 1, 1000 + i);
    end
    orig_error[4] = 1;
    send(0, 10, 0, 1, 40);
    wait_records(1, 3000);
    send(0, 10, 0, 1, 41);
    send(0, 10, 0, 1, 42);
    send(0, 10, 0, 1, 43);
    wait_records(4, 3000);
    expect_record(40, 0, 12'h010, 12'h000);
    expect_record(41, 0, 12'h010, 12'h000);
    expect_record(42, 0, 12'h010, 12'h000);
    expect_record(43, 0, 12'h010, 12'h000);
  endtask

  // The write register bypass: completions of two slots alternate, so each one finds its slot's
  // previous update in the write register rather than the decide register.
  logic [31:0] issued_tags [$];

  always @(posedge clk) begin
    if (rst_sync_n && sreq_valid && sreq_ready && sreq_data[19:18] == 2'd0) issued_tags.push_back(sreq_data[31:0]);
  end

  task automatic test_alternating();
    start("alternating", 64);
    issued_tags.delete();
    for (int s = 0; s < 12; s++) orig_lost[s] = 1;
    send(0, 11, 0, 1, 50);
    send(0, 11, 0, 1, 51);
    while (issued_tags.size() < 24) @(posedge clk);
    repeat (5) @(posedge clk);
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < 2; p++) begin
        completion_t c;
        c.due = cycle;
        c.data = {32'd0, issued_tags[12 * p + i]};
        completion_queue.push_back(c);
        @(posedge clk);
      end
    end
    wait_records(2, 500);
    expect_record(50, 0, 12'h000, 12'h000);
    expect_record(51, 0, 12'h000, 12'h000);
    wait_idle(1000);
  endtask

  // the context write of a new slot never meets the decide write in its bank
  always @(posedge clk) begin
    if (rst_sync_n && dut.alloc_valid && dut.u_pipe.decided_q.write
        && dut.alloc_slot[0] == dut.u_pipe.decided_q.slot[0]) begin
      fail("new slot's context write meets the decide write in one bank");
    end
  end

  // Survivor reads go to one engine at most every eight cycles.
  longint last_engine_read [4];
  int     slow_read_gaps;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int e = 0; e < 4; e++) last_engine_read[e] = -100;
    end else if (sreq_valid && sreq_ready && sreq_data[19:18] == 2'd1) begin
      int e;
      e = int'(sreq_data[21:20]);
      if (cycle - last_engine_read[e] < 8) begin
        fail($sformatf("survivor reads to engine %0d %0d cycles apart", e, cycle - last_engine_read[e]));
      end
      if (cycle - last_engine_read[e] > 8 && cycle - last_engine_read[e] < 16) slow_read_gaps++;
      last_engine_read[e] = cycle;
    end
  end

  // Two degraded reads on two engines: within a segment set, each engine takes a survivor read
  // every eight cycles, no later, also while the other engine's reads are paced beside it.
  task automatic test_read_spacing();
    start("read_spacing", 64);
    slow_read_gaps = 0;
    orig_error[3] = 1;
    send(0, 11, 0, 2, 44);
    send(0, 11, 0, 2, 45);
    wait_records(2, 4000);
    expect_record(44, 0, 12'h008, 12'h000);
    expect_record(45, 0, 12'h008, 12'h000);
    if (survivor_reads != 48) fail($sformatf("%0d survivor reads, expected 48", survivor_reads));
    if (slow_read_gaps != 0) fail($sformatf("%0d survivor reads later than the pacing of their engine", slow_read_gaps));
    wait_idle(1000);
  endtask

  // Engines 1 to 3 refuse jobs with a CLAIM stuck in each job register. A survivor that fails its
  // CRC makes each degraded read release its set of engine 0 and claim again in the same decision,
  // when the other set of engine 0 is the only one that can proceed. The landing delay moves the
  // decision by a cycle from one read to the next, and that set must be offered in every cycle.
  task automatic test_claim_open_set();
    start("claim_open_set", 64);
    cfg_deadline = 16'd3000;
    cfg_abandon = 20'd60000;
    hold_job_ready = 4'b1110;
    orig_error[10] = 1;
    for (int i = 0; i < 4; i++) send(0, 10, 0, 1, 46 + i);
    wait_records(1, 1500);
    orig_error[10] = 0;
    orig_error[3] = 1;
    for (int i = 0; i < 6; i++) begin
      land_delay = 36 + i;
      crc_bad_count[7] = 1;
      send(0, 11, 0, 1, 52 + i);
      wait_records(2 + i, 1500);
    end
    for (int i = 0; i < 6; i++) expect_record(52 + i, 0, 12'h008, 12'h000);
  endtask

  // A restart of the next segment set on a landing set whose DECODE still runs: the CLEAR must
  // wait for that decode, or it wipes words that the decode has still to read.
  task automatic test_clear_after_decode();
    start("clear_after_decode", 64);
    decode_cycles = 400;
    orig_error[3] = 1;
    crc_bad_skip[7] = 1;
    crc_bad_count[7] = 1;
    send(0, 11, 0, 2, 34);
    wait_records(1, 4000);
    expect_record(34, 0, 12'h008, 12'h000);
    if (decodes != 2) fail($sformatf("%0d decodes, expected 2", decodes));
    wait_idle(3000);
    if (clears == 0) fail("no CLEAR on the restart");
  endtask


  // More degraded reads than the table has entries: the reads that find it full keep their bitmaps
  // and deadlines and are decided again when an entry frees. The last two also lose an original,
  // so their timeout must still take effect.
  bit table_filled;
  bit slot_blocked;

  always @(posedge clk) begin
    if (rst_sync_n) begin
      if (dut.u_slots.entry_valid_q == 16'hFFFF) table_filled = 1'b1;
      if (dut.u_slots.recheck_q != '0 && dut.u_slots.entry_valid_q == 16'hFFFF) slot_blocked = 1'b1;
    end
  end

  task automatic test_table_full();
    start("table_full", 64);
    cfg_abandon = 20'd40000;
    table_filled = 1'b0;
    slot_blocked = 1'b0;
    land_delay = 500;
    orig_error[3] = 1;
    for (int i = 0; i < 22; i++) begin
      if (i == 20) begin
        while (original_reads < 240) @(posedge clk);
        orig_lost[6] = 1;
      end
      send(0, 11, 0, 1, 60 + i);
    end
    wait_records(22, 30000);
    for (int i = 0; i < 20; i++) expect_record(60 + i, 0, 12'h008, 12'h000);
    expect_record(80, 0, 12'h048, 12'h000);
    expect_record(81, 0, 12'h048, 12'h000);
    if (!table_filled) fail("degraded table never full");
    if (!slot_blocked) fail("no slot waited for a table entry");
    if (decodes != 22) fail($sformatf("%0d decodes, expected 22", decodes));
  endtask

  // A parent read whose original reads are held back on sreq past the deadline: shards that are not
  // issued yet never time out, so the read completes without a rebuild.
  task automatic test_held_issue();
    start("held_issue", 64);
    send(0, 11, 0, 1, 90);
    while (original_reads < 2) @(posedge clk);
    sreq_hold = 1'b1;
    repeat (1500) @(posedge clk);
    sreq_hold = 1'b0;
    wait_records(1, 3000);
    expect_record(90, 0, 12'h000, 12'h000);
    if (survivor_reads != 0) fail($sformatf("%0d survivor reads for a read that was only held back", survivor_reads));
    wait_idle(1000);
  endtask

  initial begin
    string only;
    cycle = 0;
    error_count = 0;
    scpl_valid = 1'b0;
    scpl_data = '0;
    done_valid = 1'b0;
    mtx_rsp_valid = 1'b0;
    evt_land_valid = '0;
    if (!$value$plusargs("test=%s", only)) only = "";
    if (only == "" || only == "ordinary") test_ordinary();
    if (only == "" || only == "one_error") test_one_error();
    if (only == "" || only == "timeout") test_timeout();
    if (only == "" || only == "late_before_commit") test_late_before_commit();
    if (only == "" || only == "late_drops_job") test_late_drops_job();
    if (only == "" || only == "late_after_commit") test_late_after_commit();
    if (only == "" || only == "back_to_back") test_back_to_back();
    if (only == "" || only == "five_erasures") test_five_erasures();
    if (only == "" || only == "short_read") test_short_read();
    if (only == "" || only == "malformed") test_malformed();
    if (only == "" || only == "crc_restart") test_crc_restart();
    if (only == "" || only == "second_deadline") test_second_deadline();
    if (only == "" || only == "matrix_miss") test_matrix_miss();
    if (only == "" || only == "quiet_time") test_quiet();
    if (only == "" || only == "wait_originals") test_wait_originals();
    if (only == "" || only == "attempt_wait") test_attempt_wait();
    if (only == "" || only == "attempt_wait_one_engine") test_attempt_wait_one_engine();
    if (only == "" || only == "beat_quarantine") test_beat_quarantine();
    if (only == "" || only == "free_after_write") test_free_after_write();
    if (only == "" || only == "alternating") test_alternating();
    if (only == "" || only == "clear_after_decode") test_clear_after_decode();
    if (only == "" || only == "table_full") test_table_full();
    if (only == "" || only == "held_issue") test_held_issue();
    if (only == "" || only == "read_spacing") test_read_spacing();
    if (only == "" || only == "claim_open_set") test_claim_open_set();
    if (error_count == 0) begin
      $display("PASS tracker unit tests");
    end else begin
      $error("FAIL tracker unit tests: %0d errors", error_count);
    end
    $finish;
  end

  // trace with +trace
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && rst_sync_n) begin
      if (desc_valid) $display("%0d desc ready=%0d id=%0d", cycle, desc_ready, desc_data[55:40]);
      if (sreq_valid && sreq_ready) $display("%0d sreq slot=%0d shard=%0d kind=%0d eng=%0d set=%0d pos=%0d att=%0d seg=%0d", cycle,
        sreq_data[7:0], sreq_data[13:10], sreq_data[19:18], sreq_data[21:20], sreq_data[22], sreq_data[26:23], sreq_data[27], sreq_data[17:14]);
      if (scpl_valid) $display("%0d scpl slot=%0d shard=%0d kind=%0d status=%0d", cycle, scpl_data[7:0], scpl_data[13:10], scpl_data[19:18], scpl_data[33:32]);
      for (int e = 0; e < 4; e++) if (job_valid[e] && job_ready[e]) $display("%0d job e=%0d op=%0d set=%0d rows=%b owner=%h", cycle, e, job_op[2*e+:2], job_set[e], job_rows[4*e+:4], job_owner[15*e+:15]);
      if (rec_valid && rec_ready) $display("%0d record %h", cycle, rec_data);
      if (dut.u_pipe.op1_valid_q) $display("%0d   decide kind=%0d slot=%0d live=%0d", cycle, dut.u_pipe.op1_q.kind, dut.u_pipe.op1_q.slot, dut.u_pipe.op1_live_q);
    end
  end
