// Unit testbench of the shared job bus, with the channel stages modelled as delays

module tb_job_bus (
  output bit finished,
  output int errors
);

  import ecr_pkg::OP_DECODE;
  import ecr_pkg::OP_CLAIM;
  import ecr_pkg::OP_CLEAR;
  import ecr_pkg::OP_COEF;

  typedef struct {
    logic [1:0]   op;
    logic         set;
    logic [3:0]   rows;
    logic [14:0]  owner;
    logic [383:0] coef;
    logic [35:0]  meta;
  } op_t;

  typedef struct {
    logic [1:0]  op;
    logic        set;
    logic [3:0]  rows;
    logic [14:0] owner;
    logic [47:0] coef;
    logic [35:0] meta;
  } beat_t;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic [3:0]     in_valid = '0;
  logic [3:0]     in_ready;
  logic [7:0]     in_op = '0;
  logic [3:0]     in_set = '0;
  logic [15:0]    in_rows = '0;
  logic [59:0]    in_owner = '0;
  logic [1535:0]  in_coef = '0;
  logic [143:0]   in_meta = '0;
  logic [3:0]     job_valid;
  logic [3:0]     job_ready = '0;
  logic [1:0]     job_op;
  logic           job_set;
  logic [3:0]     job_rows;
  logic [14:0]    job_owner;
  logic [47:0]    job_coef;

  localparam int OUT_STAGES = 1;
  localparam int BACK_STAGES = 1;
  localparam int DEPTH = 8;

  // the bus as each engine sees it, and each engine's ready on its way back
  typedef struct packed {
    logic [3:0]  valid;
    logic [1:0]  op;
    logic        set;
    logic [3:0]  rows;
    logic [14:0] owner;
    logic [47:0] coef;
  } bus_t;

  bus_t     bus_line [DEPTH];
  logic [3:0] engine_ready = '0;
  logic [3:0] ready_line [DEPTH];

  // Engine behaviour after a DECODE or CLEAR: 0 stays ready, 1 busy for a few cycles at random,
  // 2 busy for a decode's length. The engine in long_busy stays busy for 150 cycles after its next
  // DECODE or CLEAR. An engine drops ready only after such an op, as the engine's port does.
  int engine_mode = 0;
  int long_busy = -1;
  int busy_left [4];
  int closing_by_engine [4];

  int cycle = 0;
  int beats_taken = 0;
  int beats_by_engine [4];
  int ops_done [4];
  int period_max = 0;
  int full_load_pct = 0;
  int served_last = 3;
  bit break_model = 1'b0;
  bit first_cycle_ack = 1'b0;
  bit [3:0] in_taken = '0;

  beat_t expected [4][$];

  ecr_job_bus #(
    .OUT_STAGES(OUT_STAGES),
    .BACK_STAGES(BACK_STAGES)
  ) dut (.*);

  always #0.357 clk = ~clk;

  function automatic void fail(input string what);
    $error("job bus: %s", what);
    errors++;
  endfunction

  // the beats one tracker op must become on the bus
  function automatic void expect_op(input int engine, input op_t job);
    beat_t beat;

    beat.set = job.set;
    beat.rows = job.rows;
    beat.owner = job.owner;
    beat.meta = job.meta;
    if (job.op == OP_DECODE) begin
      for (int i = 0; i < 8; i++) begin
        beat.op = OP_COEF;
        beat.coef = job.coef[48*i +: 48];
        expected[engine].push_back(beat);
      end
    end
    beat.op = job.op;
    beat.coef = (job.op == OP_DECODE) ? {12'd0, job.meta} : '0;
    expected[engine].push_back(beat);
  endfunction

  // engine side and scoreboard
  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_taken = in_valid & in_ready;

    if (rst_n) begin
      if ($countones(job_valid) > 1) begin
        fail($sformatf("job_valid %b has more than one engine at cycle %0d", job_valid, cycle));
      end
      if ((in_ready & ~in_valid) != '0) begin
        fail($sformatf("in_ready %b without in_valid at cycle %0d", in_ready, cycle));
      end
    end

    // delay lines of the channel stages
    bus_line[0] <= {job_valid, job_op, job_set, job_rows, job_owner, job_coef};
    ready_line[0] <= engine_ready;
    for (int i = 1; i < DEPTH; i++) begin
      bus_line[i] <= bus_line[i-1];
      ready_line[i] <= ready_line[i-1];
    end
    for (int e = 0; e < 4; e++) begin
      job_ready[e] <= (BACK_STAGES + e == 1) ? engine_ready[e] : ready_line[BACK_STAGES + e - 2][e];
    end

    // engine side: each engine sees the bus OUT_STAGES + e cycles late
    for (int e = 0; e < 4; e++) begin
      bus_t seen;
      bit closing;

      seen = bus_line[OUT_STAGES + e - 1];
      closing = 1'b0;
      if (seen.valid[e]) begin
        beat_t want;
        bit ok;

        beats_taken++;
        beats_by_engine[e]++;
        if (!engine_ready[e]) begin
          fail($sformatf("engine %0d: beat arrived while not ready at cycle %0d", e, cycle));
        end
        if (expected[e].size() == 0) begin
          fail($sformatf("engine %0d: beat out of nothing at cycle %0d", e, cycle));
        end else begin
          want = expected[e].pop_front();
          if (break_model && want.op == OP_COEF) begin
            want.coef[7] = ~want.coef[7];
          end
          ok = (seen.op == want.op);
          case (want.op)
            OP_COEF: ok &= (seen.coef == want.coef);
            OP_DECODE: ok &= (seen.set == want.set) && (seen.rows == want.rows) && (seen.coef == want.coef);
            OP_CLAIM: ok &= (seen.set == want.set) && (seen.owner == want.owner);
            default: ok &= (seen.set == want.set);
          endcase
          if (!ok) begin
            fail($sformatf("engine %0d: beat op %0d coef %h at cycle %0d, expected op %0d coef %h", e,
                           seen.op, seen.coef, cycle, want.op, want.coef));
          end
        end
        closing = (seen.op == OP_DECODE) || (seen.op == OP_CLEAR);
      end

      // ready for the next cycle
      if (busy_left[e] > 0) begin
        busy_left[e]--;
      end
      if (closing) begin
        closing_by_engine[e]++;
        if (long_busy == e) begin
          busy_left[e] = 150;
          long_busy = -1;
        end else begin
          case (engine_mode)
            1: busy_left[e] = $urandom_range(0, 6);
            2: busy_left[e] = (seen.op == OP_DECODE) ? $urandom_range(2, 40) : $urandom_range(0, 20);
            default: busy_left[e] = 0;
          endcase
        end
      end
      engine_ready[e] <= rst_n && (busy_left[e] == 0);
    end

    // round robin: the first eligible engine after the one served last
    if (rst_n && dut.eligible != '0) begin
      int want;

      want = -1;
      for (int k = 1; k <= 4 && want < 0; k++) begin
        if (dut.eligible[(served_last + k) % 4]) begin
          want = (served_last + k) % 4;
        end
      end
      if (dut.grant != 4'(1 << want)) begin
        fail($sformatf("grant %b, round robin after engine %0d wants engine %0d", dut.grant,
                       served_last, want));
      end
      served_last = want;
    end

  end

  // the tracker's register of one engine: an op stays until it is acknowledged
  task automatic tracker(input int engine, input int count, input int gap_max, input bit workload);
    for (int n = 0; n < count; n++) begin
      op_t job;

      if (workload) begin
        job.op = (n % 3 == 0) ? OP_DECODE : (n % 3 == 1) ? OP_CLAIM : OP_CLEAR;
      end else begin
        job.op = ($urandom_range(0, 1) == 0) ? OP_DECODE : 2'($urandom_range(1, 2));
      end
      job.set = 1'($urandom());
      job.rows = 4'($urandom_range(1, 15));
      job.owner = 15'($urandom());
      for (int i = 0; i < 12; i++) begin
        job.coef[32*i +: 32] = $urandom();
      end
      job.meta = {4'($urandom()), 16'($urandom()), 2'(engine), 14'(n)};
      expect_op(engine, job);
      in_valid[engine] = 1'b1;
      in_op[2*engine +: 2] = job.op;
      in_set[engine] = job.set;
      in_rows[4*engine +: 4] = job.rows;
      in_owner[15*engine +: 15] = job.owner;
      in_coef[384*engine +: 384] = job.coef;
      in_meta[36*engine +: 36] = job.meta;
      do begin
        @(negedge clk);
      end while (!in_taken[engine]);
      ops_done[engine]++;
      in_valid[engine] = 1'b0;
      in_op[2*engine +: 2] = 2'($urandom());
      in_coef[384*engine +: 384] = {12{$urandom()}};
      repeat ($urandom_range(0, gap_max)) @(negedge clk);
    end
  endtask

  task automatic workload(input int engine);
    for (int period = 0; period < 8; period++) begin
      int period_start;

      period_start = cycle;
      tracker(engine, 3, 0, 1'b1);
      if (cycle - period_start > period_max) begin
        period_max = cycle - period_start;
      end
      check(cycle - period_start <= 96, $sformatf("engine %0d: period took %0d cycles", engine,
                                                 cycle - period_start));
      while (cycle - period_start < 96) begin
        @(negedge clk);
      end
    end
  endtask

  // one op alone, noting whether it was acknowledged in its first cycle
  task automatic single(input int engine, input logic [1:0] op, input logic set);
    op_t job;

    job.op = op;
    job.set = set;
    job.owner = 15'($urandom());
    job.rows = '0;
    job.coef = '0;
    job.meta = '0;
    expect_op(engine, job);
    in_valid[engine] = 1'b1;
    in_op[2*engine +: 2] = op;
    in_set[engine] = set;
    in_owner[15*engine +: 15] = job.owner;
    @(negedge clk);
    first_cycle_ack = in_taken[engine];
    while (!in_taken[engine]) begin
      @(negedge clk);
    end
    in_valid[engine] = 1'b0;
  endtask

  function automatic int hold(input int engine);
    return 2 + OUT_STAGES + BACK_STAGES + 2 * engine;
  endfunction

  task automatic settle();
    repeat (30) @(negedge clk);
    for (int e = 0; e < 4; e++) begin
      if (expected[e].size() != 0) begin
        fail($sformatf("engine %0d: %0d beats never went out", e, expected[e].size()));
        expected[e].delete();
      end
    end
  endtask

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      fail(what);
    end
  endfunction

  initial begin
    int start;
    int settle_start;
    int beats_start;
    int closing_start;
    int others_start;

    break_model = $test$plusargs("break_job_bus");
    for (int e = 0; e < 4; e++) begin
      busy_left[e] = 0;
      closing_by_engine[e] = 0;
      beats_by_engine[e] = 0;
      ops_done[e] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // All engines ready and busy: nearly a beat a cycle, round robin. The cycles left empty are
    // those in which every engine with an op waits out its hold after a DECODE or CLEAR.
    start = cycle;
    beats_start = beats_taken;
    fork
      tracker(0, 30, 0, 1'b0);
      tracker(1, 30, 0, 1'b0);
      tracker(2, 30, 0, 1'b0);
      tracker(3, 30, 0, 1'b0);
    join
    full_load_pct = (beats_taken - beats_start) * 100 / (cycle - start);
    check(full_load_pct >= 85, $sformatf("full load: %0d beats in %0d cycles", beats_taken - beats_start,
                                         cycle - start));
    settle();

    // One engine alone gets a beat a cycle, apart from its hold after each DECODE or CLEAR.
    start = cycle;
    beats_start = beats_by_engine[2];
    closing_start = closing_by_engine[2];
    tracker(2, 20, 0, 1'b0);
    settle_start = cycle;
    settle();
    check(beats_by_engine[2] - beats_start + (closing_by_engine[2] - closing_start) * (hold(2) + 1)
          + 2 * 20 >= settle_start - start,
          $sformatf("one engine: %0d beats and %0d holds in %0d cycles", beats_by_engine[2] - beats_start,
                    closing_by_engine[2] - closing_start, settle_start - start));

    // A CLAIM to an idle, ready engine is acknowledged in its first cycle, as the tracker times its
    // survivor reads from that handshake.
    single(3, OP_CLAIM, 1'b1);
    check(first_cycle_ack, "an idle CLAIM was not acknowledged in its first cycle");
    settle();

    // After a CLEAR, engine 1 stays busy for 150 cycles. The others keep the bus busy, and engine
    // 1's ops follow in order once it is ready again. Three engines alone fill about 85% of the
    // cycles, as each waits out its hold after every DECODE and CLEAR.
    long_busy = 1;
    single(1, OP_CLEAR, 1'b0);
    repeat (hold(1)) @(negedge clk);
    start = cycle;
    others_start = beats_taken - beats_by_engine[1];
    beats_start = beats_by_engine[1];
    fork
      tracker(0, 20, 0, 1'b0);
      tracker(1, 10, 0, 1'b0);
      tracker(2, 20, 0, 1'b0);
      tracker(3, 20, 0, 1'b0);
      begin
        repeat (120) @(negedge clk);
        check(beats_by_engine[1] == beats_start, "engine 1 took a beat while busy");
        check((beats_taken - beats_by_engine[1] - others_start) >= 90,
              $sformatf("a busy engine let only %0d beats through in 120 cycles",
                        beats_taken - beats_by_engine[1] - others_start));
      end
    join
    settle();

    // Workload: each engine needs a DECODE, a CLAIM and a CLEAR every 96 cycles and is busy for a
    // while after a DECODE or CLEAR. No op may wait long for the bus.
    engine_mode = 2;
    fork
      workload(0);
      workload(1);
      workload(2);
      workload(3);
    join
    settle();

    // random busy times
    engine_mode = 1;
    fork
      tracker(0, 30, 3, 1'b0);
      tracker(1, 30, 3, 1'b0);
      tracker(2, 30, 3, 1'b0);
      tracker(3, 30, 3, 1'b0);
    join
    engine_mode = 0;
    settle();

    $display("job bus: %0d beats, %0d %0d %0d %0d ops, %0d%% busy at full load, longest workload period %0d cycles, %0d errors",
             beats_taken, ops_done[0], ops_done[1], ops_done[2], ops_done[3], full_load_pct, period_max, errors);
    finished = 1'b1;
  end

endmodule
