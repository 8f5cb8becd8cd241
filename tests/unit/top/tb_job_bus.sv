// Unit testbench of the shared job bus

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
  logic [35:0]    job_meta;

  // engine behaviour: 0 always ready, 1 random refusals, 2 busy after DECODE and CLEAR
  int engine_mode = 0;
  bit [3:0] engine_off = '0;
  int busy_left [4];

  int cycle = 0;
  int beats_taken = 0;
  int beats_by_engine [4];
  int ops_done [4];
  int period_max = 0;
  int served_last = 3;
  bit break_model = 1'b0;
  bit [3:0] in_taken = '0;

  beat_t expected [4][$];

  ecr_job_bus dut (.*);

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
    beat.coef = '0;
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

    for (int e = 0; e < 4; e++) begin
      if (job_valid[e] && job_ready[e]) begin
        beat_t want;
        bit ok;

        beats_taken++;
        beats_by_engine[e]++;
        if (expected[e].size() == 0) begin
          fail($sformatf("engine %0d: beat out of nothing at cycle %0d", e, cycle));
        end else begin
          want = expected[e].pop_front();
          if (break_model && want.op == OP_COEF) begin
            want.coef[7] = ~want.coef[7];
          end
          ok = (job_op == want.op);
          case (want.op)
            OP_COEF: ok &= (job_coef == want.coef);
            OP_DECODE: ok &= (job_set == want.set) && (job_rows == want.rows) && (job_meta == want.meta);
            OP_CLAIM: ok &= (job_set == want.set) && (job_owner == want.owner);
            default: ok &= (job_set == want.set);
          endcase
          if (!ok) begin
            fail($sformatf("engine %0d: beat op %0d coef %h at cycle %0d, expected op %0d coef %h", e,
                           job_op, job_coef, cycle, want.op, want.coef));
          end
          if (engine_mode == 2 && (job_op == OP_DECODE || job_op == OP_CLEAR)) begin
            busy_left[e] = (job_op == OP_DECODE) ? $urandom_range(2, 40) : $urandom_range(0, 20);
          end
        end
      end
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

    for (int e = 0; e < 4; e++) begin
      logic ready;

      case (engine_mode)
        1: ready = ($urandom_range(0, 2) != 0);
        2: ready = (busy_left[e] == 0);
        default: ready = 1'b1;
      endcase
      if (busy_left[e] > 0) begin
        busy_left[e]--;
      end
      job_ready[e] <= ready & ~engine_off[e] & rst_n;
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
    int beats_start;
    int others_start;

    break_model = $test$plusargs("break_job_bus");
    for (int e = 0; e < 4; e++) begin
      busy_left[e] = 0;
      beats_by_engine[e] = 0;
      ops_done[e] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // all engines ready and busy: one beat a cycle, round robin
    start = cycle;
    beats_start = beats_taken;
    fork
      tracker(0, 30, 0, 1'b0);
      tracker(1, 30, 0, 1'b0);
      tracker(2, 30, 0, 1'b0);
      tracker(3, 30, 0, 1'b0);
    join
    check((beats_taken - beats_start) * 100 >= 90 * (cycle - start),
          $sformatf("full load: %0d beats in %0d cycles", beats_taken - beats_start, cycle - start));
    settle();

    // one engine alone: a DECODE takes at most two cycles a beat
    start = cycle;
    beats_start = beats_by_engine[2];
    tracker(2, 20, 0, 1'b0);
    check((beats_by_engine[2] - beats_start) * 2 + 4 * 20 >= cycle - start,
          $sformatf("one engine: %0d beats in %0d cycles", beats_by_engine[2] - beats_start,
                    cycle - start));
    settle();

    // A CLAIM to an idle, ready engine is acknowledged in its first cycle, as the tracker times its
    // survivor reads from that handshake.
    begin
      op_t job;

      job.op = OP_CLAIM;
      job.set = 1'b1;
      job.owner = 15'h5A5A;
      job.rows = '0;
      job.coef = '0;
      job.meta = '0;
      expect_op(3, job);
      in_valid[3] = 1'b1;
      in_op[7:6] = OP_CLAIM;
      in_set[3] = job.set;
      in_owner[59:45] = job.owner;
      @(negedge clk);
      check(in_taken[3], "an idle CLAIM was not acknowledged in its first cycle");
      while (!in_taken[3]) begin
        @(negedge clk);
      end
      in_valid[3] = 1'b0;
    end
    settle();

    // Engine 1 holds its port low. The others keep the bus busy, and engine 1's ops follow in
    // order once it is ready again.
    engine_off[1] = 1'b1;
    start = cycle;
    others_start = beats_taken - beats_by_engine[1];
    beats_start = beats_by_engine[1];
    fork
      tracker(0, 20, 0, 1'b0);
      tracker(1, 10, 0, 1'b0);
      tracker(2, 20, 0, 1'b0);
      tracker(3, 20, 0, 1'b0);
      begin
        repeat (150) @(negedge clk);
        check(beats_by_engine[1] == beats_start, "engine 1 took a beat while not ready");
        check((beats_taken - beats_by_engine[1] - others_start) >= 140,
              $sformatf("a not-ready engine let only %0d beats through in 150 cycles",
                        beats_taken - beats_by_engine[1] - others_start));
        engine_off[1] = 1'b0;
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

    // random refusals
    engine_mode = 1;
    fork
      tracker(0, 30, 3, 1'b0);
      tracker(1, 30, 3, 1'b0);
      tracker(2, 30, 3, 1'b0);
      tracker(3, 30, 3, 1'b0);
    join
    engine_mode = 0;
    settle();

    $display("job bus: %0d beats, %0d %0d %0d %0d ops, longest workload period %0d cycles, %0d errors",
             beats_taken, ops_done[0], ops_done[1], ops_done[2], ops_done[3], period_max, errors);
    finished = 1'b1;
  end

endmodule
