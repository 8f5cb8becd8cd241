`timescale 1ns / 1ps

// Self-checking testbench of ecr_top
module ecr_top_tb;
  import ecr_tb_ref_pkg::*;
  import ecr_tb_env_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_MISS_MASK = 12'h008;
  localparam logic [11:0] REG_MISS_CLEAR = 12'h00C;
  localparam logic [11:0] REG_DEADLINE = 12'h010;
  localparam logic [11:0] REG_ABANDON = 12'h014;
  localparam logic [11:0] REG_QUIET = 12'h018;
  localparam logic [11:0] REG_STALE_COUNT = 12'h01C;
  localparam logic [11:0] REG_MTX_INDEX = 12'h100;
  localparam logic [11:0] REG_MTX_COEF0 = 12'h104;
  localparam logic [11:0] REG_MTX_TAG = 12'h134;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // clocks
  real period_ns = 0.714;
  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;
  logic scan_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
  end

  always #(period_ns / 2.0) clk = ~clk;
  always #2.5 pclk = ~pclk;
  bit tck_stopped = 0;
  always #10 tck = ~tck & ~tck_stopped;

  // ports
  logic          rst_n = 0;
  logic          presetn = 0;
  logic          trst_n = 1;
  logic          desc_valid = 0;
  logic          desc_ready;
  logic [127:0]  desc_data = '0;
  logic          sreq_valid;
  logic          sreq_ready;
  logic [127:0]  sreq_data;
  logic          scpl_valid;
  logic [63:0]   scpl_data;
  logic          sdat_valid;
  logic          sdat_ready;
  logic [1023:0] sdat_data;
  logic [31:0]   sdat_tag;
  logic          sdat_beat;
  logic [31:0]   sdat_crc;
  logic          rdat_valid;
  logic          rdat_ready;
  logic [511:0]  rdat_data;
  logic [31:0]   rdat_info;
  logic [11:0]   paddr;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [31:0]   pwdata;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          scan_en = 0;
  logic          test_mode = 0;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;

  ecr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .sreq_valid(sreq_valid),
    .sreq_ready(sreq_ready),
    .sreq_data(sreq_data),
    .scpl_valid(scpl_valid),
    .scpl_data(scpl_data),
    .sdat_valid(sdat_valid),
    .sdat_ready(sdat_ready),
    .sdat_data(sdat_data),
    .sdat_tag(sdat_tag),
    .sdat_beat(sdat_beat),
    .sdat_crc(sdat_crc),
    .rdat_valid(rdat_valid),
    .rdat_ready(rdat_ready),
    .rdat_data(rdat_data),
    .rdat_info(rdat_info),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ecr_tb_transport u_transport (
    .clk(clk),
    .sreq_valid(sreq_valid),
    .sreq_ready(sreq_ready),
    .sreq_data(sreq_data),
    .scpl_valid(scpl_valid),
    .scpl_data(scpl_data),
    .sdat_valid(sdat_valid),
    .sdat_ready(sdat_ready),
    .sdat_data(sdat_data),
    .sdat_tag(sdat_tag),
    .sdat_beat(sdat_beat),
    .sdat_crc(sdat_crc)
  );

  ecr_tb_scoreboard u_scoreboard (
    .clk(clk),
    .rdat_valid(rdat_valid),
    .rdat_ready(rdat_ready),
    .rdat_data(rdat_data),
    .rdat_info(rdat_info)
  );

  ecr_tb_apb u_apb (
    .pclk(pclk),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  ecr_tb_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // cycle count and deadline bookkeeping
  always @(negedge clk) begin
    cycle++;
    update_deadlines();
  end

  // descriptors
  parent_read desc_queue [$];
  int offer_cycle [int];
  bit desc_hold = 0;
  int desc_stall_cycles = 0;
  int desc_offered_cycles = 0;
  bit desc_counting = 0;
  int core_release_cycle = 0;
  int quiet_end_cycle = QUIET_RESET_VALUE;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      parent_read p;
      p = desc_queue.pop_front();
      if (p == null || desc_data != p.descriptor) begin
        fail("descriptor taken that the bench did not present");
      end else begin
        p.accepted = 1;
        p.accept_cycle = cycle;
        trace(p.id, "descriptor taken");
        live_ids.push_back(p.id);
        if (p.outcome != OUTCOME_MALFORMED) split_order.push_back(p.id);
        else u_transport.forget_generations();
      end
      if (core_in_reset) fail("desc_ready high while rst_n is low");
      if (cycle + 8 < quiet_end_cycle) begin
        fail($sformatf("descriptor taken %0d cycles after the core reset, inside the quiet time", cycle - core_release_cycle));
      end
    end
    if (desc_counting && desc_valid) begin
      desc_offered_cycles++;
      if (!desc_ready) desc_stall_cycles++;
    end
    if (desc_queue.size() > 0 && !desc_hold) begin
      if (!offer_cycle.exists(desc_queue[0].id)) offer_cycle[desc_queue[0].id] = cycle;
      desc_valid <= 1;
      desc_data <= desc_queue[0].descriptor;
    end else if (!(desc_valid && !desc_ready)) begin
      desc_valid <= 0;
      desc_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Ports must refuse transfers while the core is in reset. The reset takes
  // effect at the second clock edge after rst_n falls (Handloom-ECR
  // specification, section Resets), so transfers on the first two edges are
  // still taken.
  int reset_cycles = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 2 && sdat_valid && sdat_ready) fail("sdat_ready high while the core is in reset");
      if (reset_cycles > 2 && sreq_valid !== 1'b0) fail("sreq_valid not low while the core is in reset");
      if (reset_cycles > 2 && rdat_valid !== 1'b0) fail("rdat_valid not low while the core is in reset");
    end else begin
      reset_cycles = 0;
    end
  end

  function automatic parent_read new_parent(int first_shard, int last_shard, int first_segment, int segment_count);
    return parent_read::create(first_shard, last_shard, first_segment, segment_count);
  endfunction

  function automatic void submit(parent_read p);
    desc_queue.push_back(p);
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Wait for every submitted parent read to end in a record
  task automatic wait_all_done(int limit);
    int waited;
    waited = 0;
    forever begin
      bit pending;
      pending = desc_queue.size() > 0;
      foreach (parents[id]) begin
        if (parents[id].accepted && !parents[id].flushed && !parents[id].record_seen) pending = 1;
      end
      if (!pending) break;
      if (waited >= limit) begin
        fail($sformatf("parent reads still open after %0d cycles", limit));
        break;
      end
      wait_cycles(16);
      waited += 16;
      retire_live();
    end
  endtask

  // APB helpers
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    bit error;
    u_apb.write(address, data, error);
    if (error) fail($sformatf("APB write %h to %h gave PSLVERR", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    u_apb.read(address, data, error);
    if (error) fail($sformatf("APB read of %h gave PSLVERR", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // matrix cache
  logic [15:0] entry_mask [256];
  bit entry_loaded [256];
  bit entry_used [256];
  int next_entry = 0;
  bit firmware_enabled = 0;
  int misses_served = 0;

  // Patterns go to entries spread over the whole cache, an odd stride apart, so every
  // entry is used in turn.
  localparam int ENTRY_STRIDE = 45;

  initial begin
    for (int i = 0; i < 256; i++) begin
      entry_mask[i] = 0;
      entry_loaded[i] = 0;
      entry_used[i] = 0;
    end
  end

  task automatic load_entry(int index, logic [15:0] mask, matrix_t coef);
    int first;
    int last;
    logic [31:0] data;
    bit error;
    first = u_apb.post(REG_MTX_INDEX, 1, 32'(index));
    for (int k = 0; k < 12; k++) void'(u_apb.post(REG_MTX_COEF0 + 12'(4 * k), 1, coef[32 * k +: 32]));
    last = u_apb.post(REG_MTX_TAG, 1, 32'(mask));
    u_apb.wait_ticket(last, data, error);
    for (int t = first; t <= last; t++) begin
      if (u_apb.result_error[t]) fail($sformatf("PSLVERR while loading matrix entry %0d", index));
    end
    entry_mask[index] = mask;
    entry_loaded[index] = 1;
    entry_used[index] = 1;
  endtask

  function automatic int entry_of(logic [15:0] mask);
    for (int i = 0; i < 256; i++) begin
      if (entry_used[i] && entry_mask[i] == mask) return i;
    end
    return -1;
  endfunction

  // Load a pattern into its own entry, or into the next unused one
  task automatic load_mask(logic [15:0] mask, bit again = 0);
    matrix_t coef;
    int index;
    index = entry_of(mask);
    if (index >= 0 && entry_loaded[index] && !again) return;
    if (!decode_matrix(mask, coef)) begin
      fail($sformatf("no decode matrix for mask %h", mask));
      return;
    end
    if (index < 0) begin
      while (entry_used[next_entry]) next_entry = (next_entry + ENTRY_STRIDE) % 256;
      index = next_entry;
    end
    load_entry(index, mask, coef);
  endtask

  // Firmware side of the miss flag
  task automatic serve_miss();
    logic [31:0] status;
    logic [31:0] mask;
    apb_read(REG_STATUS, status);
    if (status[0] || !status[2]) return;
    apb_read(REG_MISS_MASK, mask);
    if (mask[31:16] != 0) fail($sformatf("MISS_MASK %h has bits above 15", mask));
    if ($countones(mask[15:0]) == 0 || $countones(mask[15:0]) > 4) begin
      fail($sformatf("matrix miss for mask %h", mask));
    end else begin
      load_mask(mask[15:0], 1);
      $display("INFO cycle %0d: matrix miss for mask %h served in entry %0d", cycle, mask[15:0], entry_of(mask[15:0]));
    end
    apb_write(REG_MISS_CLEAR, 32'h1);
    misses_served++;
  endtask

  initial begin
    forever begin
      repeat (32) @(posedge pclk);
      if (firmware_enabled && presetn && rst_n) serve_miss();
    end
  end

  // resets
  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    // the core takes the reset at the second edge; what it took before then is lost with the rest
    repeat (2) @(posedge clk);
    #(period_ns * 0.3);
    core_in_reset = 1;
    foreach (live_ids[i]) begin
      if (!parents[live_ids[i]].record_seen) parents[live_ids[i]].flushed = 1;
    end
    live_ids.delete();
    split_order.delete();
    for (int i = 0; i < 256; i++) entry_loaded[i] = 0;
    deadline_cycles = 1024;
    quiet_cycles = QUIET_RESET_VALUE;
    wait_cycles(length);
    #(period_ns * 0.6);
    rst_n = 1;
    @(posedge clk);
    core_in_reset = 0;
    core_release_cycle = cycle;
    quiet_end_cycle = cycle + QUIET_RESET_VALUE;
    transport_cutoff_cycle = cycle + QUIET_RESET_VALUE - 64;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    bit error;
    int tries;
    tries = 0;
    forever begin
      u_apb.read(REG_STATUS, status, error);
      if (!error && !status[0]) break;
      tries++;
      if (tries > 200) begin
        fail("core still in reset by STATUS");
        break;
      end
    end
  endtask

  // Deadlines and quarantine; a core reset puts them back to their reset values.
  // A QUIET write during the quiet time moves the end of the window.
  task automatic configure(int deadline, int abandon, int quiet);
    if (deadline < deadline_cycles) deadline_cycles = deadline;
    apb_write(REG_DEADLINE, 32'(deadline));
    apb_write(REG_ABANDON, 32'(abandon));
    if (cycle < quiet_end_cycle && core_release_cycle + quiet < quiet_end_cycle) begin
      quiet_end_cycle = core_release_cycle + quiet;
      if (quiet_end_cycle < cycle) quiet_end_cycle = cycle;
    end
    apb_write(REG_QUIET, 32'(quiet));
    deadline_cycles = deadline;
    quiet_cycles = quiet;
  endtask

  // Run end
  bit finished = 0;
  task automatic finish_run(string why);
    if (finished) return;
    finished = 1;
    final_checks();
    $display("SUMMARY %s: %0d records, %0d rebuilt beats, %0d requests (%0d survivor), %0d beats, %0d beat stalls, %0d misses served, %0d cycles, %0d errors",
             why, records_checked, data_beats_checked, u_transport.requests, u_transport.survivor_requests,
             u_transport.beats_sent, u_transport.beat_stall_cycles, misses_served, cycle, error_count);
    $display("SUMMARY records by status 0..4: %0d %0d %0d %0d %0d, rebuilt shards %0d, superseded %0d, late shards rebuilt %0d and delivered by their read %0d",
             status_count[0], status_count[1], status_count[2], status_count[3], status_count[4],
             rebuilt_count, superseded_count, late_rebuilt_count, late_delivered_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Each test sets its own limit, counted from the cycle at which it starts in a chained run.
  int watchdog_cycles = 30000;
  int watchdog_base = 0;
  initial begin
    #1;
    while (cycle < watchdog_base + int'(watchdog_cycles)) @(posedge clk);
    fail($sformatf("watchdog: test not finished after %0d cycles", watchdog_cycles));
    finish_run("watchdog");
  end

  // reference self-check against known values
  task automatic check_reference();
    segment_t text;
    matrix_t coef;
    logic [15:0] mask;
    segment_t rebuilt;
    bit ok;
    text = '0;
    for (int i = 0; i < 9; i++) text[8 * i +: 8] = 8'h31 + 8'(i);
    if (crc32c(text, 9) != 32'hE306_9283) fail($sformatf("reference CRC-32C of 123456789 is %h", crc32c(text, 9)));
    if (gf_mul(8'h02, 8'h80) != 8'h1D) fail("reference field multiply");
    if (gf_mul(8'h53, gf_inv(8'h53)) != 8'h01) fail("reference field inverse");
    // worked example of the integration notes: data shard 5 erased
    ok = decode_matrix(16'h0020, coef);
    if (!ok || coef != 384'h0903_8DF6_452C_7BAC_528F_93C8) fail($sformatf("reference matrix for mask 0020 is %h", coef));
    mask = 16'b0001_0010_1000_0100;
    if (!decode_matrix(mask, coef)) fail("reference decode matrix");
    rebuilt = apply_matrix(77, 3, mask, coef, 1);
    if (rebuilt != shard_segment(77, 7, 3)) fail("reference decode does not rebuild shard 7");
    rebuilt = apply_matrix(77, 3, mask, coef, 0);
    if (rebuilt != shard_segment(77, 2, 3)) fail("reference decode does not rebuild shard 2");
  endtask

  // ---------------------------------------------------------------- tests

  function automatic parent_read faulty(int first_shard, int last_shard, int first_segment, int segment_count,
                                        logic [15:0] errors, logic [15:0] lost = 0);
    return parent_read::create(first_shard, last_shard, first_segment, segment_count, errors, lost);
  endfunction

  task automatic start_run(int deadline, int abandon, int quiet);
    wait_core_ready();
    configure(deadline, abandon, quiet);
  endtask

  function automatic int issued_count(parent_read p);
    int count;
    count = 0;
    for (int s = 0; s < 12; s++) count += p.original_issued[s];
    return count;
  endfunction

  task automatic wait_slots_free(int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      apb_read(REG_STATUS, status);
      if (!status[3]) begin
        $display("INFO slots free %0d cycles after the last record", cycle - start);
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("slots still in use %0d cycles after the last record", limit));
        break;
      end
    end
  endtask

  // Ordinary reads of every shape, register defaults and malformed descriptors
  task automatic test_basic();
    logic [31:0] data;
    bit error;
    watchdog_cycles = 14000;
    sreq_ready_percent = 80;
    rdat_ready_percent = 70;
    wait_core_ready();

    apb_expect(REG_ID, 32'hEC70_0100);
    apb_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0003);
    apb_expect(REG_DEADLINE, 32'h0000_0400);
    apb_expect(REG_ABANDON, 32'h0000_4000);
    apb_expect(REG_QUIET, 32'h0000_0800);
    apb_expect(REG_STALE_COUNT, 32'h0);
    apb_expect(REG_MISS_MASK, 32'h0);
    apb_expect(REG_MTX_INDEX, 32'h0);
    apb_expect(12'h002, 32'hEC70_0100);
    u_apb.write(REG_ID, 32'h0, error);
    if (error) fail("write to ID gave PSLVERR");
    apb_expect(REG_ID, 32'hEC70_0100);
    apb_expect(REG_MTX_COEF0, 32'h0);
    apb_expect(REG_MISS_CLEAR, 32'h0);
    u_apb.read(12'h040, data, error);
    if (!error || data != 0) fail($sformatf("unmapped read gave data %h, PSLVERR %0d", data, error));
    u_apb.write(12'h138, 32'h1234_5678, error);
    if (!error) fail("unmapped write gave no PSLVERR");

    // registers sit at paddr[11:9] = 0 only
    for (int b = 9; b < 12; b++) begin
      logic [11:0] high;
      high = 12'(1 << b);
      u_apb.read(REG_ID | high, data, error);
      if (!error || data != 0) fail($sformatf("read of %h gave data %h, PSLVERR %0d", REG_ID | high, data, error));
      u_apb.read(REG_DEADLINE | high, data, error);
      if (!error || data != 0) fail($sformatf("read of %h gave data %h, PSLVERR %0d", REG_DEADLINE | high, data, error));
      u_apb.write(REG_DEADLINE | high, 32'h0000_0123, error);
      if (!error) fail($sformatf("write to %h gave no PSLVERR", REG_DEADLINE | high));
      u_apb.write(REG_MTX_INDEX | high, 32'h0000_0077, error);
      if (!error) fail($sformatf("write to %h gave no PSLVERR", REG_MTX_INDEX | high));
    end
    apb_expect(REG_DEADLINE, 32'h0000_0400);
    apb_expect(REG_MTX_INDEX, 32'h0);
    configure(500, 4000, 600);
    apb_expect(REG_DEADLINE, 32'd500);
    apb_expect(REG_ABANDON, 32'd4000);
    apb_expect(REG_QUIET, 32'd600);
    apb_write(REG_MTX_INDEX, 32'h0000_01A5);
    apb_expect(REG_MTX_INDEX, 32'h0000_00A5, 32'h0000_00FF);

    for (int i = 0; i < 30; i++) begin
      int first_shard;
      int last_shard;
      int first_segment;
      int count;
      first_shard = $urandom_range(0, 11);
      last_shard = $urandom_range(first_shard, 11);
      first_segment = $urandom_range(0, 15);
      count = $urandom_range(1, 16 - first_segment > 4 ? 4 : 16 - first_segment);
      submit(new_parent(first_shard, last_shard, first_segment, count));
      if (i == 7) submit(new_parent(6, 3, 0, 1));
      if (i == 15) submit(new_parent(0, 13, 2, 1));
      if (i == 23) submit(new_parent(0, 11, 14, 3));
    end
    submit(new_parent(11, 11, 15, 1));
    wait_all_done(9000);
    wait_slots_free(1024);
    apb_expect(REG_STATUS, 32'h0, 32'h0000_000F);
    apb_expect(REG_STALE_COUNT, 32'h0);
  endtask

  // One to five erasures by error, loss and CRC failure, and short reads
  task automatic test_errors();
    parent_read p;
    parent_read solo;
    int gap;
    watchdog_cycles = 28000;
    start_run(1500, 6000, 600);
    load_mask(16'h0004);
    load_mask(16'h0042);
    load_mask(16'h0011 | 16'h1000);
    load_mask(16'h02A8);
    firmware_enabled = 1;

    // first parity read after an error, on an idle port
    solo = faulty(0, 11, 0, 1, 16'h0004);
    submit(solo);
    wait_all_done(3000);
    if (!u_transport.error_cycle.exists(solo.id) || !u_transport.first_parity_cycle.exists(solo.id)) begin
      fail("no error completion or no parity read for the single-error read");
    end else begin
      gap = u_transport.first_parity_cycle[solo.id] - u_transport.error_cycle[solo.id];
      $display("INFO error completion to first parity read: %0d cycles", gap - 1);
      if (gap > 8) fail($sformatf("first parity read %0d cycles after the error completion, limit 7", gap - 1));
    end
    sreq_ready_percent = 85;
    rdat_ready_percent = 60;

    // two: error and lost read, two segments
    submit(faulty(0, 11, 1, 2, 16'h0002, 16'h0040));
    // three: two errors and a parity read with a bad CRC
    p = faulty(0, 11, 3, 1, 16'h0011);
    p.survivor_fault[12] = SURVIVOR_CRC;
    submit(p);
    // four errors
    submit(faulty(0, 11, 4, 1, 16'h02A8));
    // five: four errors and a bad parity, and five errors
    p = faulty(0, 11, 5, 1, 16'h000F);
    p.survivor_fault[12] = SURVIVOR_CRC;
    p.outcome = OUTCOME_FAIL;
    p.fail_statuses = 8'b0000_0010;
    submit(p);
    p = faulty(0, 11, 6, 1, 16'h001F);
    p.outcome = OUTCOME_FAIL;
    p.fail_statuses = 8'b0000_0010;
    submit(p);
    // short reads that need survivors outside their range
    submit(faulty(0, 3, 7, 1, 16'h0004));
    p = faulty(0, 3, 8, 1, 16'h0002);
    p.survivor_fault[7] = SURVIVOR_CRC;
    submit(p);
    // a parity read lost once, then every parity read lost
    p = faulty(4, 7, 9, 1, 16'h0020);
    p.survivor_fault[12] = SURVIVOR_LOST_ONCE;
    submit(p);
    p = faulty(4, 7, 10, 1, 16'h0020);
    for (int s = 12; s < 16; s++) p.survivor_fault[s] = SURVIVOR_LOST;
    p.outcome = OUTCOME_FAIL;
    p.fail_statuses = 8'b0000_1100;
    submit(p);
    // a survivor read that completes with an error
    p = faulty(0, 11, 11, 1, 16'h0008);
    p.survivor_fault[8] = SURVIVOR_ERROR;
    submit(p);
    // a lost read and a bad survivor CRC over two segments
    p = faulty(2, 9, 12, 2, 16'h0000, 16'h0010);
    p.survivor_fault[10] = SURVIVOR_CRC;
    submit(p);
    // a single-shard read in error
    submit(faulty(6, 6, 15, 1, 16'h0040));
    // a healthy read alongside
    submit(new_parent(0, 11, 2, 2));
    wait_all_done(14000);

    attempt_not_reused();
  endtask

  // Model counterexample M-2, attempt value reused. Seven parent reads hold every landing set but
  // one, with their survivor beats held back, so every claim of the next read goes to the same set.
  // Its segment set is claimed three times: shard 3 fails, then the original read of survivor 7
  // fails, then the survivor read of parity 13 fails its CRC. The beats and completion of the first
  // claim's read of shard 7 (position 6) are held until the third claim has issued a read, or until
  // the transport lifetime (QUIET - 64) runs out. They must be discarded, because in the third claim
  // position 6 is shard 8. Its own beats come 600 cycles late, so a set that took the old beats would
  // decode them rather than stall on the second write.
  task automatic attempt_not_reused();
    parent_read blockers [7];
    parent_read p;
    configure(4000, 20000, 2500);
    load_mask(16'h0400);
    load_mask(16'h0008);
    load_mask(16'h0088);
    load_mask(16'h2088);
    wait_cycles(600);

    for (int k = 0; k < 7; k++) begin
      blockers[k] = faulty(0, 11, k, 1, 16'h0400);
      for (int s = 0; s < 16; s++) blockers[k].hold_beats[s] = 1;
      submit(blockers[k]);
    end
    for (int k = 0; k < 7; k++) begin
      for (int waited = 0; blockers[k].survivor_reads == 0 && waited < 2000; waited++) @(posedge clk);
      if (blockers[k].survivor_reads == 0) fail($sformatf("M-2: blocker parent %0d issued no survivor read", blockers[k].id));
    end

    p = faulty(0, 11, 9, 1, 16'h0008);
    p.original_fault[7] = ORIGINAL_ERROR;
    p.trigger_shard = 7;
    p.late_after_trigger[7] = 30;
    p.hold_beats[7] = 1;
    p.hold_survivor_answer[7] = 1;
    p.survivor_fault[13] = SURVIVOR_CRC_ONCE;
    p.survivor_delay[8] = 600;
    p.expect_rebuilt = 12'h088;
    submit(p);

    while (p.claims[9] < 3 && (u_transport.held_since() < 0 || cycle < u_transport.held_since() + quiet_cycles - 100)) begin
      @(posedge clk);
    end
    wait_cycles(4);
    $display("INFO M-2: held traffic released at cycle %0d, %0d claims seen", cycle, p.claims[9]);
    u_transport.release_held(p.id);
    wait_cycles(20);
    u_transport.release_held(-1);
    wait_all_done(10000);
    foreach (p.claim_log[i]) $display("INFO M-2: %s", p.claim_log[i]);
    if (p.claims[9] != 3) fail($sformatf("M-2: %0d claims of segment 9, expected 3", p.claims[9]));
  endtask

  // Late shards racing each step of a decode. The late completion is timed
  // from the first read of the parity shard that its own erasure needs, so
  // the sweep covers the decision, the commit, the data and the record.
  task automatic test_late();
    parent_read p;
    watchdog_cycles = 20000;
    start_run(1000, 4000, 600);
    load_mask(16'h0004);
    load_mask(16'h0024);
    load_mask(16'h0020);
    load_mask(16'h0224);
    firmware_enabled = 1;
    for (int k = 0; k < 20; k++) begin
      p = faulty(0, 11, k % 16, 1, 16'h0004);
      p.original_fault[5] = ORIGINAL_LATE;
      p.late_after_trigger[5] = 20 * k;
      p.trigger_shard = 13;
      submit(p);
    end
    for (int k = 0; k < 8; k++) begin
      p = new_parent(0, 11, k, 1);
      p.original_fault[5] = ORIGINAL_LATE;
      p.late_after_trigger[5] = 40 * k;
      p.trigger_shard = 12;
      submit(p);
    end
    // the lower erasures come late, so the decode keeps only its higher rows
    for (int k = 0; k < 6; k++) begin
      p = faulty(0, 11, 10 + k, 1, k < 4 ? 16'h0020 : 16'h0200);
      p.original_fault[2] = ORIGINAL_LATE;
      p.late_after_trigger[2] = 10 * k;
      if (k >= 4) begin
        p.original_fault[5] = ORIGINAL_LATE;
        p.late_after_trigger[5] = 10 * k;
      end
      p.trigger_shard = 13;
      submit(p);
    end
    // after the record
    p = faulty(0, 11, 9, 1, 16'h0004);
    p.original_fault[5] = ORIGINAL_LATE;
    p.late_after_trigger[5] = 1500;
    p.trigger_shard = 13;
    submit(p);
    // commit over several segment sets
    for (int k = 0; k < 3; k++) begin
      p = faulty(0, 11, 4, 3, 16'h0004);
      p.original_fault[5] = ORIGINAL_LATE;
      p.late_after_trigger[5] = 150 + 100 * k;
      p.trigger_shard = 13;
      submit(p);
    end
    wait_all_done(12000);
  endtask

  // Random faults under a tight deadline. The outcome of each parent read is
  // free, but every rebuilt beat must be right and every read must end in one record.
  task automatic test_stress();
    parent_read p;
    int pool [4] = '{2, 5, 9, 7};
    watchdog_cycles = 26000;
    rdat_ready_percent = 70;
    start_run(300, 3000, 600);
    load_mask(16'h0004);
    load_mask(16'h0020);
    load_mask(16'h0200);
    load_mask(16'h0024);
    firmware_enabled = 1;
    for (int k = 0; k < 40; k++) begin
      int first_shard;
      int last_shard;
      int first_segment;
      first_shard = $urandom_range(0, 6);
      last_shard = $urandom_range(first_shard + 3, 11);
      first_segment = $urandom_range(0, 13);
      p = new_parent(first_shard, last_shard, first_segment, $urandom_range(1, 3));
      p.outcome = OUTCOME_ANY;
      for (int i = 0; i < 3; i++) begin
        int shard;
        shard = pool[$urandom_range(0, 3)];
        if (p.in_range(shard)) begin
          case ($urandom_range(0, 3))
            0: p.original_fault[shard] = ORIGINAL_ERROR;
            1: p.original_fault[shard] = ORIGINAL_LOST;
            2: begin
              p.original_fault[shard] = ORIGINAL_LATE;
              p.late_delay[shard] = $urandom_range(150, 900);
            end
            default: ;
          endcase
        end
      end
      case ($urandom_range(0, 5))
        0: p.survivor_fault[12] = SURVIVOR_CRC_ONCE;
        1: p.survivor_fault[pool[$urandom_range(0, 3)]] = SURVIVOR_LOST_ONCE;
        2: p.survivor_fault[pool[$urandom_range(0, 3)]] = SURVIVOR_ERROR;
        default: ;
      endcase
      submit(p);
      wait_cycles($urandom_range(0, 60));
      if (k == 20) begin
        rdat_ready_percent = 0;
        wait_cycles(400);
        rdat_ready_percent = 70;
      end
    end
    wait_all_done(20000);
  endtask

  // Multi-segment degraded reads whose beats come back to back
  task automatic test_multiseg();
    parent_read p;
    watchdog_cycles = 16000;
    survivor_beat_gap = 0;
    survivor_completion_order = 2;
    start_run(2000, 8000, 600);
    load_mask(16'h0008);
    load_mask(16'h0010);
    load_mask(16'h0801);
    load_mask(16'h0002);
    firmware_enabled = 1;
    submit(faulty(0, 11, 0, 4, 16'h0008));
    submit(faulty(2, 7, 5, 3, 16'h0010));
    submit(faulty(0, 11, 8, 8, 16'h0801));
    submit(faulty(0, 5, 0, 3, 16'h0000, 16'h0002));
    submit(faulty(3, 9, 10, 6, 16'h0010));
    submit(new_parent(0, 11, 0, 16));

    // rdat held off while every engine is busy, then taken at 40%
    wait_cycles(500);
    rdat_ready_percent = 0;
    wait_cycles(600);
    rdat_ready_percent = 40;
    wait_all_done(12000);

    // Four-row decodes on every engine, drained slowly. Beat 1 of each survivor read comes 11 to 15
    // cycles after its beat 0, so it follows beat 0 of the engine's next read and the words of
    // different positions interleave at every engine.
    load_mask(16'h0F00);
    rdat_ready_percent = 15;
    survivor_beat_delay = 10;
    survivor_beat_gap = 4;
    for (int k = 0; k < 8; k++) submit(faulty(0, 11, 2 * k, 2, 16'h0F00));
    wait_all_done(12000);

    commit_waits_for_originals();
  endtask

  // Model counterexample M-1, commit before the originals resolve. Shard 2 fails at once, and the
  // error of shard 5 is held back until every survivor beat of the first segment set has been taken,
  // then sent 120 cycles later. Shard 5 is a survivor of that set, so the set must be claimed again
  // with both erasures, and the record must list both shards as rebuilt in both segments.
  task automatic commit_waits_for_originals();
    parent_read p;
    rdat_ready_percent = 100;
    survivor_beat_delay = 0;
    survivor_beat_gap = 0;
    survivor_completion_order = 3;
    load_mask(16'h0004);
    load_mask(16'h0024);
    p = faulty(0, 11, 6, 2, 16'h0004);
    p.original_fault[5] = ORIGINAL_ERROR;
    p.late_after_trigger[5] = 120;
    p.trigger_beats = 24;
    p.expect_rebuilt = 12'h024;
    submit(p);
    wait_all_done(6000);

    $display("INFO M-1: segment 6 landed by cycle %0d, shard 5 failed at %0d, first rebuilt beat at %0d, record at %0d",
             p.trigger_cycle, p.original_answer_cycle[5], p.first_data_cycle, p.record_cycle);
    foreach (p.claim_log[i]) $display("INFO M-1: %s", p.claim_log[i]);
    if (p.trigger_cycle < 0) fail("M-1: the survivors of the first segment set never all landed");
    if (p.survivor_attempts[0][6] != 2) begin
      fail($sformatf("M-1: shard 0 read %0d times in segment 6, expected again after the erasure of shard 5",
                     p.survivor_attempts[0][6]));
    end
  endtask

  // Slot reuse after dropped jobs, abandoned reads and old traffic after a core reset
  task automatic test_reuse();
    parent_read p;
    parent_read dropped [4];
    parent_read abandoned;
    parent_read long_lived;
    logic [31:0] stale;
    logic [31:0] stale_before;
    int lost_shard;
    int in_flight;
    watchdog_cycles = 64000;
    start_run(1000, 2000, 600);
    load_mask(16'h0020);
    load_mask(16'h0080);
    load_mask(16'h0004);
    firmware_enabled = 1;

    // Jobs dropped by their late shard. Their survivor reads complete at once
    // but the beats come 1500 cycles later, after the slot and set are free.
    for (int k = 0; k < 4; k++) begin
      p = new_parent(0, 11, k, 1);
      p.original_fault[5] = ORIGINAL_LATE;
      p.late_delay[5] = 1450 + 10 * k;
      p.survivor_latency_override = 1500;
      p.survivor_completion_lead = 4;
      dropped[k] = p;
      submit(p);
    end
    wait_all_done(4000);
    for (int k = 0; k < 4; k++) begin
      if (dropped[k].record_status == 0 && dropped[k].survivor_reads == 0) fail($sformatf("parent %0d issued no survivor reads", dropped[k].id));
    end

    // cycle every slot, then decode on every landing set while the old beats land
    for (int k = 0; k < 256; k++) submit(new_parent(k % 12, k % 12, k % 16, 1));
    for (int k = 0; k < 16; k++) submit(faulty(0, 11, k, 1, 16'h0004));
    wait_all_done(6000);

    // Every slot in flight at once, then every slot drained. The RTL at 39b0bb4 gave one slot to two
    // descriptors when one context bank ran empty with all 256 taken. +slots_in_flight sets fewer.
    if (!$value$plusargs("slots_in_flight=%d", in_flight)) in_flight = 256;
    wait_slots_free(2048);
    fill_slots(in_flight);

    // abandoned read whose answer comes after the second deadline
    abandoned = faulty(0, 11, 6, 1, 16'h0000, 16'h0080);
    abandoned.lost_answer_delay[7] = 6000;
    submit(abandoned);
    wait_all_done(4000);
    while (cycle < abandoned.last_issue_cycle + 2000 + DEADLINE_LATE + 100) @(posedge clk);

    // Every slot once more. The RTL at 39b0bb4 kept the abandoned read in its slot's count of
    // original reads, so a later parent read in that slot drained only when ABANDON had passed again.
    wait_slots_free(2048);
    fill_slots(in_flight);

    // A read that lives across the 32,768th cycle after the core reset, with ABANDON above that
    // age. Its answer comes after the record and is absorbed, not dropped as stale.
    configure(600, 20'hF_FFFF, 600);
    long_lived = faulty(0, 11, 3, 1, 16'h0000, 16'h0020);
    long_lived.lost_answer_delay[5] = core_release_cycle + 33400 - cycle;
    submit(long_lived);

    // Lost reads in a stream of slots, each timed out within the deadline's tolerance while the
    // timeouts of the others go on past it
    for (int k = 0; k < 30; k++) begin
      lost_shard = k % 3 == 0 ? 2 : (k % 3 == 1 ? 5 : 7);
      p = faulty(0, 11, k % 16, 1, 16'h0000, 16'(1 << lost_shard));
      p.lost_answer_delay[lost_shard] = 2500;
      p.deadline_window = 1;
      submit(p);
      wait_cycles(80);
    end
    wait_all_done(4000);

    // the answer of the abandoned read is dropped as stale
    while (cycle < abandoned.original_issue_cycle[7] + 6050) @(posedge clk);
    for (int k = 0; k < 8; k++) submit(faulty(0, 11, k, 1, 16'h0080));
    wait_all_done(4000);
    apb_read(REG_STALE_COUNT, stale);
    $display("INFO stale completions dropped: %0d", stale);
    if (stale == 0) fail("STALE_COUNT is 0 after the answer of an abandoned read");

    stale_before = stale;
    while (cycle < long_lived.original_issue_cycle[5] + long_lived.lost_answer_delay[5] + 100) @(posedge clk);
    apb_read(REG_STALE_COUNT, stale);
    if (stale != stale_before) fail($sformatf("STALE_COUNT went from %0d to %0d with no read abandoned", stale_before, stale));

    generation_wraps_with_beats_held();
    configure(1000, 2000, 600);

    // old traffic after a core reset
    for (int k = 0; k < 6; k++) submit(faulty(0, 11, k, 2, 16'h0004));
    wait_cycles(150);
    core_reset_pulse(20);
    for (int k = 0; k < 6; k++) submit(faulty(0, 11, k, 2, 16'h0020));
    wait_core_ready();
    configure(1000, 2000, 2048);
    load_mask(16'h0020);
    wait_all_done(8000);
  endtask

  // Model counterexample M-3, slot reuse with survivor beats in flight. Shard 5 of a parent read
  // times out and completes late before the commit, so its job is dropped. Every completion returns,
  // but both beats of the survivor read of shard 0 (position 0) are held, and the slot must stay in
  // quarantine. Parent reads then follow one at a time. Those that get the dropped job's slot fail
  // one shard (shard 9 in the first three, shard 0 in the fourth), the others none, so the claims go
  // once round the engines and the fourth reuse claims a set with the owner of the held read. The
  // held beats go out once that read has issued a survivor read, or when the transport lifetime ends,
  // and that read must rebuild shard 0 from shard 1 at position 0, not from the old beats. Shard 1
  // comes 150 cycles late, so a set that took the old beats would decode them rather than stall on
  // the second write until the survivor deadline.
  task automatic generation_wraps_with_beats_held();
    parent_read dropped;
    parent_read p;
    logic [31:0] held_tag;
    int uses;
    int reads;
    int cap;
    bit released;
    configure(300, 20000, 12000);
    load_mask(16'h0020);
    load_mask(16'h0200);
    load_mask(16'h0001);
    wait_slots_free(2048);

    dropped = new_parent(0, 11, 4, 1);
    dropped.original_fault[5] = ORIGINAL_LATE;
    dropped.trigger_shard = 12;
    dropped.late_after_trigger[5] = 60;
    dropped.survivor_completion_lead = 4;
    dropped.hold_beats[0] = 1;
    submit(dropped);
    wait_all_done(3000);
    if (dropped.survivor_reads == 0 || !u_transport.holds(dropped.id)) begin
      fail("M-3: the dropped job held no survivor read");
      return;
    end
    if (dropped.record_rebuilt != 0) fail("M-3: the late shard did not drop the job");
    held_tag = u_transport.held_beats[0].tag;
    cap = u_transport.held_since() + quiet_cycles - 100;

    uses = 0;
    reads = 0;
    released = 0;
    while (!released && reads < 24) begin
      p = new_parent(0, 11, 4, 1);
      p.error_in_slot = dropped.slot;
      p.error_shard = uses < 3 ? 9 : 0;
      p.survivor_delay[1] = 150;
      submit(p);
      reads++;
      while (!p.record_seen && cycle < cap) begin
        if (p.slot_known && p.slot == dropped.slot && p.survivor_reads > 0 && uses == 3) break;
        @(posedge clk);
      end
      if (p.slot_known && p.slot == dropped.slot) begin
        uses++;
        foreach (p.claim_log[i]) $display("INFO M-3: use %0d of slot %0d, %s", uses, p.slot, p.claim_log[i]);
      end
      if (uses == 4 || cycle >= cap) begin
        wait_cycles(2);
        released = 1;
      end else begin
        wait_all_done(3000);
        wait_cycles(300);
      end
    end
    $display("INFO M-3: slot %0d reused %0d times in %0d parent reads, held beats released at cycle %0d, %0d cycles after their read",
             dropped.slot, uses, reads, cycle, cycle - u_transport.held_since());
    $display("INFO M-3: held read engine %0d set %0d attempt %0d, slot %0d gen %0d", held_tag[21:20], held_tag[22],
             held_tag[27], held_tag[7:0], held_tag[9:8]);
    u_transport.release_held(dropped.id);
    wait_all_done(4000);
  endtask

  // Parent reads of one shard each, all in flight together, then every slot drained. The first
  // two are taken apart, so that they leave one slot less in each context bank. The lower half
  // is answered early, and further parent reads take the slots that it frees while the upper
  // half is still in flight, so slots of every history are taken around those answers. These are
  // offered eight cycles apart, because the RTL at 39b0bb4 can give one slot to two descriptors
  // taken in consecutive cycles when one context bank runs empty.
  task automatic fill_slots(int count);
    parent_read p;
    for (int k = 0; k < count; k++) begin
      p = new_parent(k % 12, k % 12, k % 16, 1);
      p.original_latency = k < count / 2 ? 300 : 800;
      p.latency_jitter = 0;
      submit(p);
      if (k < 2) begin
        while (!p.accepted) @(posedge clk);
        wait_cycles(4);
      end
    end
    for (int k = 0; k < 100; k++) begin
      while (desc_queue.size() > 0) @(posedge clk);
      wait_cycles(8);
      submit(new_parent(k % 12, 11, k % 16, 1));
    end
    wait_all_done(4000);
    wait_slots_free(1024);
  endtask

  // One descriptor a cycle while completions of one slot come back to back
  task automatic test_rate();
    parent_read p;
    parent_read full;
    watchdog_cycles = 8000;
    start_run(1000, 8000, 600);
    full = new_parent(0, 11, 0, 1);
    full.original_latency = 60;
    full.latency_jitter = 0;
    submit(full);
    while (issued_count(full) < 12) @(posedge clk);
    desc_hold = 1;
    for (int k = 0; k < 120; k++) begin
      p = new_parent(k % 12, k % 12, k % 16, 1);
      p.latency_jitter = 0;
      submit(p);
    end
    @(posedge clk);
    desc_counting = 1;
    desc_hold = 0;
    while (desc_queue.size() > 0) @(posedge clk);
    @(posedge clk);
    desc_counting = 0;
    $display("INFO descriptors offered on %0d cycles, refused on %0d", desc_offered_cycles, desc_stall_cycles);
    if (desc_stall_cycles != 0) fail($sformatf("desc_ready low on %0d of %0d cycles at one descriptor a cycle",
                                               desc_stall_cycles, desc_offered_cycles));
    wait_all_done(4000);

    slot_taken_after_last_completion();
  endtask

  // Model counterexample M-4, new slot while its last update is in the pipeline. Every slot is held
  // by a one-shard read whose answer the transport holds. Then the last completion of one slot is
  // sent, and a descriptor is offered one, two and three cycles later, so the only slot it can take
  // is the one that completion ends. The target of round 1 is a one-shard read whose only completion
  // sends its record. In round 2 it is the read of round 1, and its held shard 11 completes last with
  // OK. In round 3 it is a read with five errors, whose held shard 11 completes with ERROR after its
  // record. Each new read must end as specified, and no completion may count as stale.
  task automatic slot_taken_after_last_completion();
    parent_read fillers [$];
    parent_read target;
    parent_read next;
    int held_shard;
    logic [31:0] stale_before;
    logic [31:0] stale;
    watchdog_cycles = 16000;
    configure(16'hFFFF, 20'hF_FFFF, 600);
    load_mask(16'h0004);
    firmware_enabled = 1;
    wait_slots_free(1024);
    apb_read(REG_STALE_COUNT, stale_before);

    for (int k = 0; k < 256; k++) begin
      parent_read p;
      p = new_parent(k % 12, k % 12, k % 16, 1);
      p.hold_answer[k % 12] = 1;
      p.latency_jitter = 0;
      submit(p);
      fillers.push_back(p);
    end
    while (desc_queue.size() > 0 || issued_count(fillers[255]) == 0) @(posedge clk);
    target = fillers[100];

    held_shard = 100 % 12;
    for (int round = 1; round <= 3; round++) begin
      int released;
      case (round)
        1: next = new_parent(0, 11, 0, 1);
        2: begin
          next = faulty(0, 11, 1, 1, 16'h001F);
          next.outcome = OUTCOME_FAIL;
          next.fail_statuses = 8'b0000_0010;
          next.original_fault[11] = ORIGINAL_ERROR;
        end
        default: next = faulty(0, 11, 2, 1, 16'h0004);
      endcase
      if (round < 3) next.hold_answer[11] = 1;
      desc_hold = 1;
      submit(next);

      // Everything but the held completion of the target has been answered. The wait lets the
      // scanner visit the slot at least once after the record of round 3.
      if (round > 1) begin
        while (!(issued_count(target) == 12 && (round == 2 || target.record_seen)
                 && u_transport.completions.size() == 0 && u_transport.beats.size() == 0)) begin
          @(posedge clk);
        end
        wait_cycles(400);
      end
      // the completion is driven after one rising edge and the descriptor after another
      u_transport.release_held(target.id);
      while (!target.original_answered[held_shard]) @(negedge clk);
      released = target.original_answer_cycle[held_shard];
      repeat (round - 1) @(negedge clk);
      desc_hold = 0;
      while (!next.slot_known) @(posedge clk);
      $display("INFO M-4 round %0d: last completion of slot %0d driven at cycle %0d, descriptor %0d cycles later, taken at %0d in slot %0d gen %0d",
               round, target.slot, released, offer_cycle[next.id] - released, next.accept_cycle, next.slot, next.generation);
      held_shard = 11;
      if (next.slot != target.slot) fail($sformatf("M-4 round %0d: the new read took slot %0d, not the freed slot %0d", round, next.slot, target.slot));
      target = next;
    end
    wait_cycles(100);
    u_transport.release_held(target.id);
    while (!target.record_seen) @(posedge clk);
    u_transport.release_held(-1);
    wait_all_done(6000);
    apb_read(REG_STALE_COUNT, stale);
    if (stale != stale_before) fail($sformatf("M-4: STALE_COUNT went from %0d to %0d with no read abandoned", stale_before, stale));
  endtask

  // Matrix-cache miss, and an entry rewritten while stripes of its pattern decode
  task automatic test_matrix();
    parent_read p;
    parent_read first;
    logic [31:0] status;
    logic [31:0] mask;
    matrix_t coef;
    int waited;
    watchdog_cycles = 24000;
    start_run(1500, 20000, 600);

    // miss, then the fill
    first = faulty(0, 11, 0, 1, 16'h0004);
    submit(first);
    waited = 0;
    do begin
      wait_cycles(64);
      waited += 64;
      apb_read(REG_STATUS, status);
    end while (!status[2] && waited < 4000);
    if (!status[2]) fail("no miss flag for a pattern that is not loaded");
    apb_expect(REG_MISS_MASK, 32'h0000_0004);
    if (first.record_seen) fail("record before the matrix was loaded");
    load_entry(5, 16'h0004, coef_for(16'h0004));
    apb_write(REG_MISS_CLEAR, 32'h1);
    apb_expect(REG_STATUS, 32'h0, 32'h0000_0004);
    wait_all_done(3000);

    // rewrite entry 9 from pattern {3,8} to {1,10} while {3,8} stripes decode
    load_entry(9, 16'h0108, coef_for(16'h0108));
    for (int k = 0; k < 10; k++) begin
      submit(faulty(0, 11, k, 1, 16'h0108));
    end
    wait_cycles(300);
    apb_write(REG_MTX_INDEX, 32'd9);
    coef = coef_for(16'h0402);
    for (int k = 0; k < 12; k++) begin
      apb_write(REG_MTX_COEF0 + 12'(4 * k), coef[32 * k +: 32]);
      submit(faulty(0, 11, k, 1, 16'h0108));
    end
    apb_write(REG_MTX_TAG, 32'h0000_0402);
    entry_mask[9] = 16'h0402;
    for (int k = 0; k < 4; k++) submit(faulty(0, 11, k, 1, 16'h0402));
    submit(faulty(0, 11, 15, 1, 16'h0108));
    firmware_enabled = 1;
    wait_all_done(16000);
  endtask

  function automatic matrix_t coef_for(logic [15:0] mask);
    matrix_t coef;
    if (!decode_matrix(mask, coef)) fail($sformatf("no decode matrix for %h", mask));
    return coef;
  endfunction

  // TAP and MBIST
  task automatic tap_read_status(output logic [31:0] status);
    logic [63:0] out;
    u_tap.shift_dr(32, 64'h0, out);
    status = out[31:0];
    check_status_fields(status);
  endtask

  // Every status read names a macro of the 21 and a word address inside that macro
  function automatic void check_status_fields(logic [31:0] status);
    int words;
    words = status[8:4] < 16 ? 64 : (status[8:4] < 19 ? 256 : 128);
    if (status[31:17] != 0 || status[8:4] > 20 || int'(status[16:9]) >= words) begin
      fail($sformatf("MBIST status %h: macro %0d, address %0d", status, status[8:4], status[16:9]));
    end
  endfunction

  // Poll until done or refused; done rises within 8,192 cycles of a start
  task automatic tap_poll_status(output logic [31:0] status, output int polls);
    polls = 0;
    do begin
      tap_read_status(status);
      polls++;
    end while (!status[0] && !status[2] && polls < 12);
  endtask

  // Test mode is entered and left with the resets asserted, as scan test
  // does. The core clock stops while it is set, and the start request meets
  // a core out of reset.
  task automatic enter_test_mode();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    presetn = 0;
    repeat (2) @(posedge clk);
    #(period_ns * 0.3);
    core_in_reset = 1;
    retire_live();
    deadline_cycles = 1024;
    quiet_cycles = QUIET_RESET_VALUE;
    wait_cycles(8);
    test_mode = 1;
    wait_cycles(8);
    presetn = 1;
    rst_n = 1;
  endtask

  task automatic leave_test_mode();
    rst_n = 0;
    presetn = 0;
    wait_cycles(8);
    // A capture with the resets asserted. The port checks of the reset keep
    // watching through its two clock pulses.
    scan_en = 1;
    wait_cycles(6);
    scan_en = 0;
    wait_cycles(12);
    test_mode = 0;
    wait_cycles(8);
    presetn = 1;
    rst_n = 1;
    @(posedge clk);
    core_in_reset = 0;
    core_release_cycle = cycle;
    quiet_end_cycle = cycle + QUIET_RESET_VALUE;
    wait_core_ready();
  endtask

  task automatic test_mode_refusal();
    logic [3:0] captured;
    logic [63:0] out;
    logic [31:0] status;
    enter_test_mode();
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(1, 64'h1, out);
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    tap_read_status(status);
    // The core clock is stopped in test mode, so the other fields are those of the TAP's last copy
    // from before test mode (Handloom-ECR interface, section MBIST status); refused is set and
    // running is not.
    if (status[3:2] != 2'b01) fail($sformatf("MBIST start in test mode: status %h, expected refused and not running", status));
    leave_test_mode();
  endtask

  // The refusal in test mode is part of the status, which a core reset clears
  // and a TAP reset keeps.
  task automatic test_testmode();
    logic [3:0] captured;
    logic [31:0] status;
    wait_core_ready();
    u_tap.reset_to_idle();

    // cleared by a core reset
    test_mode_refusal();
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    tap_read_status(status);
    if (status != 32'h4) fail($sformatf("MBIST status after test mode %h, expected refused", status));
    core_reset_pulse(20);
    wait_core_ready();
    tap_read_status(status);
    if (status != 0) fail($sformatf("MBIST status after a core reset %h, expected 0", status));

    // kept through a TAP reset
    test_mode_refusal();
    trst_n = 0;
    #45;
    trst_n = 1;
    u_tap.reset_to_idle();
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    tap_read_status(status);
    if (status != 32'h4) fail($sformatf("MBIST status after a TAP reset %h, expected refused kept", status));
  endtask

  task automatic test_mbist();
    logic [3:0] captured;
    logic [63:0] out;
    logic [31:0] status;
    parent_read p;
    parent_read raced;
    parent_read blocked;
    int polls;
    watchdog_cycles = 80000;
    start_run(2000, 16000, 600);
    load_mask(16'h0004);

    // identification and bypass
    u_tap.reset_to_idle();
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] != 32'h1EC7_0001) fail($sformatf("IDCODE after reset %h", out[31:0]));
    u_tap.shift_ir(IR_BYPASS, captured);
    if (captured != 4'b0001) fail($sformatf("IR capture %b", captured));
    u_tap.shift_dr(9, 64'h0B5, out);
    if (out[8:0] != 9'h16A) fail($sformatf("BYPASS shifted %h, expected 16A", out[8:0]));
    u_tap.shift_ir(4'b0110, captured);
    u_tap.shift_dr(9, 64'h1C3, out);
    if (out[8:0] != 9'h186) fail($sformatf("unlisted instruction is not BYPASS: %h", out[8:0]));
    u_tap.shift_ir(IR_IDCODE, captured);
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] != 32'h1EC7_0001) fail($sformatf("IDCODE %h", out[31:0]));

    // Pause states, and Capture straight through Exit1 to Update
    u_tap.shift_paused(1, 4, 2, 64'(IR_BYPASS), out);
    if (out[3:0] != 4'b0001) fail($sformatf("IR capture through Pause-IR %b", out[3:0]));
    u_tap.shift_dr(9, 64'h0B5, out);
    if (out[8:0] != 9'h16A) fail($sformatf("BYPASS shifted in through Pause-IR gave %h, expected 16A", out[8:0]));
    u_tap.capture_update(1);
    u_tap.shift_paused(0, 32, 13, 64'h0, out);
    if (out[31:0] != 32'h1EC7_0001) fail($sformatf("IDCODE through Pause-DR, after an empty IR scan, %h", out[31:0]));
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.capture_update(0);
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    tap_read_status(status);
    if (status != 0) fail($sformatf("MBIST status %h after an Update-DR of the captured 0", status));

    // refused while slots are busy
    for (int k = 0; k < 6; k++) begin
      p = faulty(0, 11, k, 2, 16'h0004);
      p.original_fault[9] = ORIGINAL_LATE;
      p.late_delay[9] = 1200;
      submit(p);
    end
    while (!parents[p.id].accepted) @(posedge clk);
    wait_cycles(40);
    apb_expect(REG_STATUS, 32'h8, 32'h8);
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(32, 64'hFFFF_FFFF, out);
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      tap_read_status(status);
      polls++;
    end while (!status[2] && polls < 4);
    if (status != 32'h4) fail($sformatf("MBIST start with busy slots not refused: status %h", status));
    wait_all_done(8000);
    wait_slots_free(1024);

    // A start with a descriptor offered as the request arrives: either the
    // descriptor is taken and the start refused, or the descriptor waits.
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(32, 64'hFFFF_FFFF, out);
    $display("INFO cycle %0d: MBIST start requested", cycle);
    raced = new_parent(0, 11, 0, 1);
    submit(raced);
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    tap_poll_status(status, polls);
    if (status[2]) begin
      $display("INFO start refused, descriptor taken at cycle %0d", raced.accept_cycle);
      if (!raced.accepted) fail($sformatf("MBIST start refused with no slot in use: status %h", status));
      wait_all_done(4000);
      wait_slots_free(1024);
      u_tap.shift_ir(IR_MBIST_START, captured);
      u_tap.shift_dr(32, 64'hFFFF_FFFF, out);
      u_tap.shift_ir(IR_MBIST_STATUS, captured);
      tap_poll_status(status, polls);
    end else if (raced.accepted) begin
      fail("descriptor taken and the MBIST start accepted");
    end
    $display("INFO MBIST status %h after %0d polls", status, polls);
    if (!status[0]) fail($sformatf("MBIST not done: status %h", status));
    if (!status[1]) fail($sformatf("MBIST failed: macro %0d address %0d", status[8:4], status[16:9]));
    if (status[2] || status[3] || status[31:17] != 0) fail($sformatf("MBIST status %h", status));

    // no descriptor is taken after an accepted start
    blocked = new_parent(0, 11, 1, 1);
    submit(blocked);
    wait_cycles(300);
    if (blocked.accepted) fail("descriptor taken after an MBIST run");

    // status survives a TAP reset
    trst_n = 0;
    #45;
    trst_n = 1;
    u_tap.reset_to_idle();
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    tap_read_status(status);
    if (!status[0] || !status[1]) fail($sformatf("MBIST status after a TAP reset %h", status));

    if (blocked.accepted) fail("descriptor taken after MBIST and the TAP reset");

    // a core reset must follow, and clears the status
    core_reset_pulse(20);
    wait_core_ready();
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    tap_read_status(status);
    if (status != 0) fail($sformatf("MBIST status after a core reset %h", status));
    load_mask(16'h0004);
    submit(faulty(0, 11, 3, 1, 16'h0004));
    wait_all_done(6000);

    // refused in test mode, then a start once it has been left
    test_mode_refusal();
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(32, 64'hFFFF_FFFF, out);
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    tap_poll_status(status, polls);
    if (status != 32'h3) fail($sformatf("MBIST after leaving test mode: status %h, expected done and pass", status));

    // the refusal in test mode under a core reset and a TAP reset
    test_testmode();

    test_mbist_faults();
  endtask

  // Two runs with a stuck-at-1 bit planted in one macro model, then a clean run, with no core
  // reset in between. A start requested during the second run is ignored.
  task automatic test_mbist_faults();
    logic [3:0] captured;
    logic [63:0] out;
    logic [31:0] status;
    logic [31:0] expected;
    int plants [3][3] = '{'{13, 37, 200}, '{17, 200, 5}, '{-1, 0, 0}};
    int polls;
    int start;

    wait_core_ready();
    for (int k = 0; k < 3; k++) begin
      ecr_macro_faults_pkg::fault_macro = plants[k][0];
      ecr_macro_faults_pkg::fault_word = plants[k][1];
      ecr_macro_faults_pkg::fault_bit = plants[k][2];
      u_tap.shift_ir(IR_MBIST_START, captured);
      u_tap.shift_dr(32, 64'hFFFF_FFFF, out);
      start = cycle;
      u_tap.shift_ir(IR_MBIST_STATUS, captured);
      polls = 0;
      do begin
        tap_read_status(status);
        polls++;
        if (k == 1 && polls == 1 && status[3]) begin
          u_tap.shift_ir(IR_MBIST_START, captured);
          u_tap.shift_dr(32, 64'hFFFF_FFFF, out);
          u_tap.shift_ir(IR_MBIST_STATUS, captured);
        end
      end while (!status[0] && !status[2] && polls < 12);

      if (plants[k][0] < 0) expected = 32'h3;
      else expected = {15'd0, 8'(plants[k][1]), 5'(plants[k][0]), 4'b0001};
      $display("INFO MBIST with fault in macro %0d: status %h after %0d cycles", plants[k][0], status, cycle - start);
      if (status != expected) fail($sformatf("MBIST with fault in macro %0d word %0d: status %h, expected %h",
                                             plants[k][0], plants[k][1], status, expected));
      if (cycle - start > 8192 + 2000) fail($sformatf("MBIST done seen %0d cycles after the start", cycle - start));
    end
    ecr_macro_faults_pkg::fault_macro = -1;
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    parent_read p;
    logic [31:0] data;
    logic [63:0] out;
    logic [3:0] captured;
    bit error;
    bit pready_seen;
    bit first_error;
    int ticket;
    int edges;
    realtime rise;
    watchdog_cycles = 24000;
    start_run(300, 3000, 400);
    load_mask(16'h0004);
    load_mask(16'h0020);
    firmware_enabled = 1;

    // core reset
    for (int k = 0; k < 8; k++) submit(faulty(0, 11, k, 2, 16'h0004));
    wait_cycles(180);
    fork
      core_reset_pulse(200);
      begin
        // offered through the reset and the quiet time
        wait_cycles(4);
        for (int k = 0; k < 6; k++) submit(faulty(0, 11, k, 1, 16'h0020));
        u_apb.read(REG_ID, data, error);
        if (error || data != 32'hEC70_0100) fail($sformatf("ID read in core reset: %h error %0d", data, error));
        u_apb.read(REG_DEADLINE, data, error);
        if (!error || data != 0) fail($sformatf("DEADLINE read in core reset gave %h error %0d", data, error));
        u_apb.write(REG_DEADLINE, 32'd77, error);
        if (!error) fail("DEADLINE write in core reset gave no PSLVERR");
        u_apb.read(REG_STATUS, data, error);
        if (error || data != 32'h1) fail($sformatf("STATUS in core reset %h error %0d, expected 1", data, error));
      end
      begin
        // a write in the first pclk cycle after the core reset ends
        @(posedge rst_n);
        u_apb.write(REG_DEADLINE, 32'h155, first_error);
      end
    join
    u_apb.read(REG_STATUS, data, error);
    if (error || !data[1]) fail($sformatf("STATUS after a core reset %h error %0d, expected quiet", data, error));
    wait_core_ready();
    apb_expect(REG_DEADLINE, first_error ? 32'h400 : 32'h155);
    apb_expect(REG_QUIET, 32'h800);
    configure(300, 3000, 2048);
    load_mask(16'h0004);
    load_mask(16'h0020);
    wait_all_done(6000);

    // APB reset in mid-traffic
    firmware_enabled = 0;
    u_apb.wait_idle();
    for (int k = 0; k < 8; k++) submit(faulty(0, 11, k, 1, 16'h0004));
    wait_cycles(200);
    @(posedge pclk);
    #1.1;
    presetn = 0;
    // the APB side takes the reset at the second pclk edge
    repeat (2) @(posedge pclk);
    #1.1;
    u_apb.hold_transfer(REG_ID, 8, pready_seen);
    if (pready_seen) fail("APB completed a transfer while presetn was low");
    if (prdata != 0 || pslverr) fail($sformatf("prdata %h pslverr %0d while presetn is low", prdata, pslverr));
    #1.3;
    presetn = 1;
    u_apb.read(REG_ID, data, error);
    if (error || data != 32'hEC70_0100) fail($sformatf("ID read right after the APB reset: %h error %0d", data, error));
    apb_expect(REG_DEADLINE, 32'd300);
    apb_expect(REG_QUIET, 32'd2048);

    // An access waiting in its access phase over the rise of presetn completes only once the
    // slave has left reset, two or three pclk cycles after the pin rises, and its response is
    // registered, so it is seen one edge later.
    @(posedge pclk);
    #1.1;
    presetn = 0;
    repeat (2) @(posedge pclk);
    #1.1;
    ticket = u_apb.post(REG_ID, 0, '0);
    repeat (4) @(posedge pclk);
    #1.1;
    rise = $realtime;
    presetn = 1;
    u_apb.wait_ticket(ticket, data, error);
    edges = int'((u_apb.result_time[ticket] - rise) / 5.0 + 0.5);
    $display("INFO APB access over the release of presetn completed on pclk edge %0d", edges);
    if (error || data != 32'hEC70_0100) fail($sformatf("ID read over the release of presetn: %h error %0d", data, error));
    if (edges < 3 || edges > 4) fail($sformatf("ID read completed on pclk edge %0d after presetn rose, expected 3 or 4", edges));
    firmware_enabled = 1;
    wait_all_done(5000);

    // TAP reset in mid-traffic
    for (int k = 0; k < 6; k++) submit(faulty(0, 11, k + 8, 1, 16'h0004));
    u_tap.reset_to_idle();
    u_tap.shift_ir(IR_BYPASS, captured);
    @(negedge tck);
    #3;
    trst_n = 0;
    // shifting during the reset must leave no instruction behind
    for (int i = 0; i < 12; i++) u_tap.drive(i < 2 || i == 7, 1);
    u_tap.drive(0, 0);
    #4;
    trst_n = 1;
    // The TAP leaves reset two or three tck cycles later, so the operation
    // starts with Test-Logic-Reset steps that do not depend on that.
    u_tap.reset_to_idle();
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] != 32'h1EC7_0001) fail($sformatf("IDCODE right after the TAP reset %h", out[31:0]));
    wait_all_done(5000);
  endtask

  // A board without a tester holds trst_n low with tck stopped. The TAP is left with an MBIST start
  // request waiting for the core, which is in reset, and a 1 on tdo when tck stops and trst_n falls.
  // The request must go at once, and traffic must run once the core reset ends.
  task automatic test_tapidle();
    logic [3:0] captured;
    logic [63:0] out;
    int waited;
    watchdog_cycles = 16000;
    wait_core_ready();
    fork
      core_reset_pulse(1500);
      begin
        wait_cycles(4);
        u_tap.reset_to_idle();
        u_tap.shift_ir(IR_MBIST_START, captured);
        u_tap.shift_dr(1, 64'h1, out);
        u_tap.clock_tms(1);
        u_tap.clock_tms(0);
        u_tap.clock_tms(0);
        u_tap.drive(0, 1);
        @(negedge tck);
        #3;
        tck_stopped = 1;
        if (tdo !== 1'b1) fail($sformatf("tdo is %b in Shift-DR after a 1 was shifted in", tdo));
        #5;
        trst_n = 0;
        #1;
        if (tdo !== 1'b0) fail($sformatf("tdo is %b with trst_n low and tck stopped", tdo));
      end
    join

    start_run(300, 3000, 400);
    load_mask(16'h0004);
    waited = 0;
    while (!desc_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!desc_ready) fail("desc_ready low 2000 cycles after the quiet time, with trst_n low and tck stopped");
    for (int k = 0; k < 8; k++) submit(faulty(0, 11, k, 2, 16'h0004));
    wait_all_done(6000);
    if (tdo !== 1'b0) fail($sformatf("tdo is %b at the end, with trst_n low and tck stopped", tdo));
  endtask

  // Shard requests and output beats wait at their ports, with both readies held low, when rst_n
  // falls between two clk edges. From the second edge every port must refuse transfers.
  task automatic test_resetports();
    int waited;
    watchdog_cycles = 20000;
    start_run(300, 3000, 400);
    load_mask(16'h0004);
    for (int round = 0; round < 3; round++) begin
      rdat_ready_percent = 0;
      for (int k = 0; k < 4; k++) submit(faulty(0, 11, k, 2, 16'h0004));
      waited = 0;
      while (!rdat_valid && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      sreq_ready_percent = 0;
      for (int k = 0; k < 4; k++) submit(faulty(0, 11, k + 4, 1, 16'h0004));
      while (!(rdat_valid && sreq_valid) && waited < 8000) begin
        @(posedge clk);
        waited++;
      end
      if (!(rdat_valid && sreq_valid)) begin
        fail("sreq_valid and rdat_valid never high together with both readies low");
        break;
      end
      wait_cycles(round * 5);
      fork
        core_reset_pulse(40);
        begin
          @(negedge rst_n);
          repeat (2) @(posedge clk);
          #(period_ns * 0.1);
          if (sreq_valid !== 1'b0) fail("sreq_valid high after the second clk edge of the core reset");
          if (rdat_valid !== 1'b0) fail("rdat_valid high after the second clk edge of the core reset");
          if (desc_ready !== 1'b0) fail("desc_ready high after the second clk edge of the core reset");
          if (sdat_ready !== 1'b0) fail("sdat_ready high after the second clk edge of the core reset");
        end
      join
      sreq_ready_percent = 100;
      rdat_ready_percent = 100;
      wait_core_ready();
      configure(300, 3000, 400);
      load_mask(16'h0004);
      for (int k = 0; k < 4; k++) submit(faulty(0, 11, k + 8, 1, 16'h0004));
      wait_all_done(6000);
    end
  endtask

  // An APB read meets the assertion of the core reset, which falls between the (k+1)th and (k+2)th
  // clk edges after its setup phase starts. It must complete with the register's value or with
  // PSLVERR, and STATUS must read 0x2 (quiet time) or 0x1.
  task automatic test_apbreset();
    logic [11:0] address;
    logic [31:0] data;
    bit error;
    int ticket;
    watchdog_cycles = 60000;
    wait_core_ready();
    for (int target = 0; target < 2; target++) begin
      address = target == 0 ? REG_DEADLINE : REG_STATUS;
      for (int k = 0; k < 64; k++) begin
        // a core reset before each read keeps the quiet time open for the QUIET write
        core_reset_pulse(24);
        wait_core_ready();
        apb_write(REG_QUIET, 32'hFFFF);
        apb_write(REG_DEADLINE, 32'h0155);
        ticket = u_apb.post(address, 0, '0);
        @(posedge psel);
        repeat (k) @(posedge clk);
        fork
          core_reset_pulse(24);
          u_apb.wait_ticket(ticket, data, error);
        join
        if (target == 0 && !error && data != 32'h0155) begin
          fail($sformatf("DEADLINE read over a core reset %0d cycles after its setup phase gave %h without PSLVERR", k, data));
        end
        if (target == 1 && (error || (data != 32'h2 && data != 32'h1))) begin
          fail($sformatf("STATUS read over a core reset %0d cycles after its setup phase gave %h, PSLVERR %0d", k, data, error));
        end
      end
    end
  endtask

  // All four engines decoding four-erasure stripes at full ingress
  task automatic test_workload();
    parent_read p;
    int total;
    int low;
    int high;
    int start;
    int stop;
    int rows;
    int segment_cycles;
    int occupancy;
    int busy;
    watchdog_cycles = 16000;
    survivor_beat_gap = 0;
    survivor_completion_order = 2;
    start_run(1000, 8000, 600);
    load_mask(16'h000F);
    for (int k = 0; k < 80; k++) begin
      p = faulty(0, 11, (2 * k) % 16, 2, 16'h000F);
      p.original_latency = 30;
      submit(p);
    end
    wait_all_done(12000);

    total = u_scoreboard.segment_done_cycles.size();
    low = total / 5;
    high = total - total / 5 - 1;
    if (total < 100) begin
      fail($sformatf("only %0d rebuilt row segments", total));
      return;
    end
    start = u_scoreboard.segment_done_cycles[low];
    stop = u_scoreboard.segment_done_cycles[high];
    rows = high - low;
    // four rows a segment and four engines: cycles of one engine per segment
    segment_cycles = int'((real'(stop - start) * 16.0) / real'(rows) + 0.5);
    busy = 0;
    foreach (u_transport.request_cycles[i]) begin
      if (u_transport.request_cycles[i] >= start && u_transport.request_cycles[i] < stop) busy++;
    end
    occupancy = int'(100.0 * real'(busy) / real'(stop - start) + 0.5);
    $display("INFO survivor reads by engine: %0d %0d %0d %0d", u_transport.engine_reads[0], u_transport.engine_reads[1],
             u_transport.engine_reads[2], u_transport.engine_reads[3]);
    for (int e = 0; e < 4; e++) begin
      if (u_transport.engine_reads[e] * 5 < u_transport.survivor_requests) fail($sformatf("engine %0d took only %0d survivor reads", e, u_transport.engine_reads[e]));
    end
    $display("FIGURE segment_cycles %0d", segment_cycles);
    $display("FIGURE byte_columns 32");
    $display("FIGURE request_occupancy_pct %0d", occupancy);
    // The rate limit is judged by sign-off's goal on these figures, so a slow design still gives
    // coverage, mutants and power from this run; the run itself fails only on wrong data.
    if (segment_cycles * 32 > 3072) $display("NOTE segment_cycles %0d times 32 byte columns exceeds 3072", segment_cycles);
  endtask

  // Rounds of degraded one-shard reads with rdat held low for a while at the start of each, so
  // that DECODEs wait in the job registers while other stripes claim and release their sets.
  task automatic waiting_decode_rounds(int rounds, int per_round, int hold, outcome_e outcome);
    parent_read p;
    for (int i = 0; i < 12; i++) load_mask(16'(1 << i));
    for (int round = 0; round < rounds; round++) begin
      rdat_ready_percent = 0;
      for (int k = 0; k < per_round; k++) begin
        int shard;
        shard = $urandom_range(0, 11);
        p = faulty(shard, shard, $urandom_range(0, 15), 1, 16'(1 << shard));
        p.original_latency = 20;
        p.latency_jitter = 20;
        p.survivor_latency_override = $urandom_range(20, 40);
        p.outcome = outcome;
        submit(p);
      end
      wait_cycles(hold);
      rdat_ready_percent = 100;
      wait_all_done(8000);
    end
  endtask

  // Every rebuilt beat is checked, so a DECODE that leaves with the coefficients of another set's
  // mask fails here. The statuses are free. A set claimed and released behind a waiting DECODE is
  // rare, so the run list names a seed that gives one.
  task automatic test_waiting_decode();
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 10;
    watchdog_cycles = 6000 + 9000 * rounds;
    start_run(300, 3000, 600);
    waiting_decode_rounds(rounds, 24, 2500, OUTCOME_ANY);
    $display("INFO records by status 0..3: %0d %0d %0d %0d", status_count[0], status_count[1], status_count[2], status_count[3]);
  endtask

  // A committed decode whose matrix lookup misses while a read of the stripe is still out. No
  // entry is loaded and no firmware serves the miss, so the stripe must end with status 3 once
  // ABANDON has passed, and the late answer of shard 1 must then be dropped as stale.
  task automatic test_miss_abandon();
    parent_read p;
    logic [31:0] stale;
    int waited;
    watchdog_cycles = 14000;
    start_run(500, 2000, 600);
    while (cycle < quiet_end_cycle) @(posedge clk);
    configure(500, 2000, 8000);
    p = faulty(0, 3, 4, 1, 16'h0001);
    p.original_fault[1] = ORIGINAL_LATE;
    p.late_delay[1] = 6000;
    p.outcome = OUTCOME_FAIL;
    p.fail_statuses = 8'b0000_1000;
    submit(p);
    wait_all_done(4000);
    if (p.record_seen) begin
      waited = p.record_cycle - p.last_issue_cycle;
      $display("INFO record status %0d %0d cycles after the last read, %0d survivor reads", p.record_status, waited, p.survivor_reads);
      if (waited > 2000 + DEADLINE_LATE + RECORD_MARGIN) fail($sformatf("record %0d cycles after the last read, ABANDON 2000", waited));
    end
    if (p.survivor_reads < 12) fail($sformatf("only %0d survivor reads, so the set never committed", p.survivor_reads));
    while (cycle < p.original_issue_cycle[1] + 6000 + 50) @(posedge clk);
    apb_read(REG_STALE_COUNT, stale);
    if (stale != 1) fail($sformatf("STALE_COUNT %0d after the late answer of an abandoned read, expected 1", stale));
  endtask

  // Survivor deadlines against the block's own backpressure and a stalled request port. Every
  // read of the transport comes back within 40 cycles, so every parent read must end with status 0.
  // First rdat_ready is held low for 4,000 cycles from the first descriptor, which fills the
  // engines' output sets, stops landing and leaves CLAIMs waiting in the job registers. Then
  // sreq_ready is held low for 1,500 cycles while the parity reads of a second batch are due.
  task automatic test_held_deadline();
    parent_read p;
    int reads_before;
    watchdog_cycles = 30000;
    start_run(300, 16384, 600);
    waiting_decode_rounds(1, 40, 4000, OUTCOME_OK);

    reads_before = u_transport.survivor_requests;

    for (int k = 0; k < 24; k++) begin
      int shard;
      shard = $urandom_range(0, 11);
      p = faulty(shard, shard, $urandom_range(0, 15), 1, 16'(1 << shard));
      p.original_latency = 20;
      p.latency_jitter = 20;
      p.survivor_latency_override = $urandom_range(20, 40);
      submit(p);
    end
    while (u_transport.survivor_requests == reads_before || desc_queue.size() > 0) @(posedge clk);
    wait_cycles(100);
    sreq_ready_percent = 0;
    wait_cycles(1500);
    sreq_ready_percent = 100;
    wait_all_done(8000);
    $display("INFO records by status 0..3: %0d %0d %0d %0d", status_count[0], status_count[1], status_count[2], status_count[3]);
  endtask

  // reads answered in 20 to 40 cycles
  function automatic void short_latency(parent_read p);
    p.original_latency = 20;
    p.latency_jitter = 20;
    p.survivor_latency_override = $urandom_range(20, 40);
  endfunction

  function automatic int claimed_engine(parent_read p, int segment);
    return p.claim_owner[segment] & 3;
  endfunction

  function automatic int claimed_set(parent_read p, int segment);
    return (p.claim_owner[segment] >> 2) & 1;
  endfunction

  // Decodes parked behind a coefficient register. Four one-shard reads (parked) take set 0 of every
  // engine, commit and miss in the matrix cache, with no read left outstanding and no firmware
  // serving the miss, so each holds its engine's register. Three two-shard reads (blocked) then
  // claim set 1. The second shard of each is held for 6,000 cycles, so at DEADLINE it becomes an
  // erasure and the set is claimed again with both shards and commits behind the parked read's
  // register. A blocked read must end with status 3 once ABANDON has passed, its late answer must
  // count as stale and its slot must stay in quarantine for QUIET, while the parked reads wait
  // until their misses are served. With preload set, the blocked reads' own masks are loaded first.
  task automatic coef_wait_phase(bit preload);
    parent_read parked [4];
    parent_read blocked [3];
    int parked_on [4];
    int first_set [3];
    int limit;
    int waited;
    int stale_due;
    int last_record;
    int abandoned;
    int free_cycle;
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] stale;
    logic [15:0] own_masks [6] = '{16'h0010, 16'h0030, 16'h0040, 16'h00C0, 16'h0100, 16'h0300};
    string phase;
    phase = preload ? "masks loaded" : "cache empty";

    // A core reset empties the matrix cache and clears STALE_COUNT.
    core_reset_pulse(20);
    firmware_enabled = 0;
    sreq_ready_percent = 100;
    rdat_ready_percent = 100;
    start_run(500, 2000, 600);
    while (cycle < quiet_end_cycle) @(posedge clk);
    configure(500, 2000, 8000);
    if (preload) begin
      foreach (own_masks[i]) load_mask(own_masks[i]);
    end

    // parked reads, one per engine
    for (int k = 0; k < 4; k++) begin
      parked[k] = faulty(k, k, k, 1, 16'(1 << k));
      short_latency(parked[k]);
      parked[k].expect_rebuilt = 1 << k;
      submit(parked[k]);
      wait_cycles(700);
    end

    for (int e = 0; e < 4; e++) parked_on[e] = -1;
    for (int k = 0; k < 4; k++) begin
      foreach (parked[k].claim_log[i]) $display("INFO coef_wait %s: parked read %0d, %s", phase, k, parked[k].claim_log[i]);
      if (parked[k].claims[k] != 1 || parked[k].survivor_reads != 12) begin
        fail($sformatf("coef_wait %s: parked read %0d made %0d claims and %0d survivor reads, expected 1 and 12",
                       phase, k, parked[k].claims[k], parked[k].survivor_reads));
      end else if (claimed_set(parked[k], k) != 0) begin
        fail($sformatf("coef_wait %s: parked read %0d is on set 1", phase, k));
      end else begin
        parked_on[claimed_engine(parked[k], k)] = k;
      end
    end
    for (int e = 0; e < 4; e++) begin
      if (parked_on[e] < 0) fail($sformatf("coef_wait %s: no parked read on set 0 of engine %0d", phase, e));
    end
    apb_read(REG_STATUS, status);
    apb_read(REG_MISS_MASK, mask);
    if (!status[2] || mask != 32'h0000_0001) fail($sformatf("coef_wait %s: STATUS %h and MISS_MASK %h, expected the miss of mask 0001", phase, status, mask));

    // blocked reads, the first shard in error and the second held
    for (int k = 0; k < 3; k++) begin
      int first;
      first = 4 + 2 * k;
      blocked[k] = faulty(first, first + 1, 8 + k, 1, 16'(1 << first));
      short_latency(blocked[k]);
      blocked[k].original_fault[first + 1] = ORIGINAL_LATE;
      blocked[k].late_delay[first + 1] = 6000;
      blocked[k].outcome = OUTCOME_FAIL;
      blocked[k].fail_statuses = 8'b0000_1000;
      submit(blocked[k]);
      first_set[k] = -1;
      wait_cycles(50);
    end

    // first claim, then the claim again with two erasures after DEADLINE
    limit = cycle + 2500;
    forever begin
      bit claiming;
      claiming = 0;
      foreach (blocked[k]) begin
        if (blocked[k].claims[8 + k] == 1) first_set[k] = claimed_set(blocked[k], 8 + k);
        if (blocked[k].claims[8 + k] < 2 || blocked[k].survivor_reads < 24) claiming = 1;
      end
      if (!claiming || cycle >= limit) break;
      @(posedge clk);
    end
    wait_cycles(100);
    foreach (blocked[k]) begin
      int segment;
      int engine;
      segment = 8 + k;
      engine = claimed_engine(blocked[k], segment);
      foreach (blocked[k].claim_log[i]) $display("INFO coef_wait %s: blocked read %0d, %s", phase, k, blocked[k].claim_log[i]);
      if (blocked[k].claims[segment] != 2 || blocked[k].survivor_reads != 24 || blocked[k].survivor_attempts[13][segment] != 1) begin
        fail($sformatf("coef_wait %s: blocked read %0d made %0d claims and %0d survivor reads, expected 2 and 24 with parity 13 in the second",
                       phase, k, blocked[k].claims[segment], blocked[k].survivor_reads));
      end else if (first_set[k] != 1 || claimed_set(blocked[k], segment) != 1) begin
        fail($sformatf("coef_wait %s: blocked read %0d claimed sets %0d and %0d, expected set 1 both times",
                       phase, k, first_set[k], claimed_set(blocked[k], segment)));
      end else if (parked_on[engine] < 0 || parked[parked_on[engine]].record_seen) begin
        fail($sformatf("coef_wait %s: set 0 of engine %0d holds no parked read", phase, engine));
      end else begin
        $display("INFO coef_wait %s: blocked read %0d committed on engine %0d set 1, whose set 0 holds parked read %0d on a miss",
                 phase, k, engine, parked_on[engine]);
      end
    end
    if (u_transport.beats.size() != 0) fail($sformatf("coef_wait %s: %0d survivor beats not landed", phase, u_transport.beats.size()));

    // abandon behind the register
    limit = 2000 + DEADLINE_LATE + RECORD_MARGIN;
    forever begin
      bit outstanding;
      outstanding = 0;
      foreach (blocked[k]) begin
        if (!blocked[k].record_seen && cycle <= blocked[k].last_issue_cycle + limit) outstanding = 1;
      end
      if (!outstanding) break;
      @(posedge clk);
    end
    last_record = 0;
    abandoned = 0;
    foreach (blocked[k]) begin
      waited = (blocked[k].record_seen ? blocked[k].record_cycle : cycle) - blocked[k].last_issue_cycle;
      if (!blocked[k].record_seen) begin
        fail($sformatf("coef_wait %s: no record of blocked read %0d %0d cycles after its last read, ABANDON 2000", phase, k, waited));
      end else begin
        $display("INFO coef_wait %s: blocked read %0d record status %0d %0d cycles after its last read", phase, k, blocked[k].record_status, waited);
        if (blocked[k].record_status != 3) fail($sformatf("coef_wait %s: blocked read %0d ended with status %0d, expected 3", phase, k, blocked[k].record_status));
        else abandoned++;
        if (blocked[k].record_cycle > last_record) last_record = blocked[k].record_cycle;
      end
    end
    foreach (parked[k]) begin
      if (parked[k].record_seen) fail($sformatf("coef_wait %s: parked read %0d sent a record with its miss not served", phase, k));
    end

    // The parked reads go on once firmware serves their misses.
    firmware_enabled = 1;
    stale_due = 0;
    foreach (blocked[k]) begin
      if (blocked[k].original_issue_cycle[5 + 2 * k] + 6000 > stale_due) stale_due = blocked[k].original_issue_cycle[5 + 2 * k] + 6000;
    end
    while (cycle < stale_due + 50) @(posedge clk);
    apb_read(REG_STALE_COUNT, stale);
    $display("INFO coef_wait %s: STALE_COUNT %0d after the late answers", phase, stale);
    if (stale != 3) fail($sformatf("coef_wait %s: STALE_COUNT %0d after the late answers of three abandoned reads, expected 3", phase, stale));
    wait_all_done(6000);

    // quarantine of the blocked reads' slots
    if (abandoned < 3) begin
      fail($sformatf("coef_wait %s: quarantine not checked, %0d of 3 blocked reads abandoned", phase, abandoned));
    end else begin
      do begin
        apb_read(REG_STATUS, status);
      end while (status[3] && cycle < last_record + 8000 + 1024);
      free_cycle = cycle;
      $display("INFO coef_wait %s: slots free %0d cycles after the last record of a blocked read, QUIET 8000", phase, free_cycle - last_record);
      if (status[3]) begin
        fail($sformatf("coef_wait %s: slots still in use %0d cycles after the last record", phase, free_cycle - last_record));
      end else if (free_cycle < last_record + 8000 - DEADLINE_MARGIN - RECORD_MARGIN) begin
        fail($sformatf("coef_wait %s: slots free %0d cycles after the last abandon, QUIET 8000", phase, free_cycle - last_record));
      end
    end
    firmware_enabled = 0;
  endtask

  // the case with the cache empty, then with the blocked reads' masks loaded
  task automatic test_coef_wait_abandon();
    watchdog_cycles = 45000;
    coef_wait_phase(0);
    coef_wait_phase(1);
  endtask

  string test_name;
  string parts [$];
  int seed;

  function automatic void split_name(string names, ref string found [$]);
    int start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        found.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    gf_init();
    check_reference();
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("trace=%d", trace_id)) trace_id = -1;
    $display("TEST %s period %0.3f ns", test_name, period_ns);

    // Power-on reset of every domain. trst_n falls just after time 0, so that the TAP's flops with an
    // asynchronous reset see its edge from any start state, as the level would clear them in silicon.
    rst_n = 0;
    presetn = 0;
    trst_n = 1;
    core_in_reset = 1;
    #1;
    trst_n = 0;
    #69;
    presetn = 1;
    trst_n = 1;
    @(posedge clk);
    rst_n = 1;
    @(posedge clk);
    core_in_reset = 0;
    core_release_cycle = cycle;
    quiet_end_cycle = cycle + QUIET_RESET_VALUE;

    // A run may chain several tests, named with commas, in one simulation.
    split_name(test_name, parts);
    foreach (parts[k]) begin
      string part;
      part = parts[k];
      watchdog_base = cycle;
      case (part)
        "basic": test_basic();
        "errors": test_errors();
        "late": test_late();
        "multiseg": test_multiseg();
        "reuse": test_reuse();
        "rate": test_rate();
        "matrix": test_matrix();
        "mbist": test_mbist();
        "resets": test_resets();
        "tapidle": test_tapidle();
        "resetports": test_resetports();
        "apbreset": test_apbreset();
        "workload": test_workload();
        "stress": test_stress();
        "waiting_decode": test_waiting_decode();
        "miss_abandon": test_miss_abandon();
        "held_deadline": test_held_deadline();
        "coef_wait_abandon": test_coef_wait_abandon();
        default: fail($sformatf("unknown test %s", part));
      endcase
    end
    finish_run("end");
  end

endmodule
