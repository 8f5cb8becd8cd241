// Unit testbench of the egress merge

module tb_merge (
  output bit finished,
  output int errors
);

  typedef struct {
    logic [511:0] data;
    logic [31:0]  info;
    bit           last;
    logic         set;
  } rdat_beat_t;

  typedef struct {
    logic [3:0]  rows;
    logic        set;
    logic [35:0] meta;
  } job_t;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          rst_port_n;
  logic          east_rst_n;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [3:0]    job_valid = '0;
  logic [1:0]    job_op = '0;
  logic [35:0]   job_meta = '0;
  logic [3:0]    egr_valid = '0;
  logic [3:0]    egr_ready;
  logic [511:0]  egr_data = '0;
  logic [3:0]    egr_set = '0;
  logic [7:0]    egr_row = '0;
  logic [11:0]   egr_word = '0;
  logic [3:0]    egr_half = '0;
  logic [3:0]    egr_last = '0;
  logic          rec_valid = 1'b0;
  logic          rec_ready;
  logic [63:0]   rec_data = '0;
  logic          rdat_valid;
  logic          rdat_ready = 1'b1;
  logic [511:0]  rdat_data;
  logic [31:0]   rdat_info;
  logic          done_valid;
  logic [1:0]    done_engine;
  logic          done_set;

  int cycle = 0;
  int beats_seen = 0;
  int records_seen = 0;
  int jobs_done [4];
  int jobs_issued [4];
  int record_wait = 0;
  int record_wait_max = 0;
  int engine_wait [4];
  int engine_wait_max = 0;
  bit break_model = 1'b0;
  bit random_ready = 1'b0;
  bit [3:0] egr_taken = '0;
  bit record_taken = 1'b0;
  bit done_expected = 1'b0;
  bit bus_busy = 1'b0;
  bit beat_due = 1'b0;
  bit port_stalled = 1'b0;
  logic [511:0] stalled_data;
  logic [31:0] stalled_info;
  int streak = 0;
  int streak_max = 0;
  logic [2:0] done_expected_id;
  int served_last = 4;
  int jobs_per_engine = 40;
  int records_to_send = 60;

  rdat_beat_t expected_beats [4][$];
  logic [63:0] expected_records [$];
  job_t issued_jobs [4][$];

  assign rst_port_n = rst_n;

  ecr_merge dut (.*);

  always #0.357 clk = ~clk;

  function automatic void fail(input string what);
    $error("merge: %s", what);
    errors++;
  endfunction

  // port monitor and scoreboard
  always @(posedge clk) begin
    cycle <= cycle + 1;
    egr_taken = egr_valid & egr_ready;
    record_taken = rec_valid & rec_ready;

    if (record_taken) begin
      expected_records.push_back(rec_data);
    end

    if (done_expected) begin
      if (!done_valid || {done_engine, done_set} != done_expected_id) begin
        fail($sformatf("done missing or wrong at cycle %0d", cycle));
      end
    end else if (done_valid) begin
      fail($sformatf("done without a finished job at cycle %0d", cycle));
    end
    if (done_valid) begin
      jobs_done[done_engine]++;
    end
    done_expected = 1'b0;

    // A full source reaches the port in the cycle after one with rdat_ready high, and a beat that
    // the port refused stays there unchanged.
    if (beat_due && rdat_valid !== 1'b1) begin
      fail($sformatf("no beat at cycle %0d after a full source and rdat_ready high", cycle));
    end
    if (port_stalled && (rdat_valid !== 1'b1 || rdat_data !== stalled_data || rdat_info !== stalled_info)) begin
      fail($sformatf("refused beat dropped or changed at cycle %0d", cycle));
    end
    beat_due = rdat_ready && (dut.record_valid || dut.pack_full != '0);
    port_stalled = rdat_valid && !rdat_ready;
    stalled_data = rdat_data;
    stalled_info = rdat_info;

    // longest run of back-to-back beats with the port always ready
    if (rdat_valid && rdat_ready && !random_ready) begin
      streak++;
    end else begin
      streak = 0;
    end
    if (streak > streak_max) begin
      streak_max = streak;
    end

    if (rdat_valid && rdat_ready) begin
      if (rdat_info[26]) begin
        logic [63:0] want;

        records_seen++;
        if (expected_records.size() == 0) begin
          fail("record out of nothing");
        end else begin
          want = expected_records.pop_front() & 64'h0FFF_0FFF_0007_FFFF;
          if (rdat_data !== {448'd0, want} || rdat_info !== {5'd0, 1'b1, 10'd0, want[15:0]}) begin
            fail($sformatf("record mismatch at cycle %0d", cycle));
          end
        end
      end else begin
        int engine;
        rdat_beat_t want;

        beats_seen++;
        engine = int'(rdat_info[15:14]);
        if (expected_beats[engine].size() == 0) begin
          fail($sformatf("beat for engine %0d out of nothing", engine));
        end else begin
          want = expected_beats[engine].pop_front();
          if (break_model) begin
            want.data[300] = ~want.data[300];
          end
          if (rdat_data !== want.data || rdat_info !== want.info) begin
            fail($sformatf("engine %0d beat mismatch at cycle %0d: info %h, expected %h", engine,
                           cycle, rdat_info, want.info));
          end
          if (want.last) begin
            done_expected = 1'b1;
            done_expected_id = {2'(engine), want.set};
          end
        end
      end
    end

    // round robin: the first requesting source after the one served last
    if (dut.output_load && dut.request != '0) begin
      int want;

      want = -1;
      for (int k = 1; k <= 5 && want < 0; k++) begin
        if (dut.request[(served_last + k) % 5]) begin
          want = (served_last + k) % 5;
        end
      end
      if (dut.grant != 5'(1 << want)) begin
        fail($sformatf("grant %b, round robin after source %0d wants source %0d", dut.grant,
                       served_last, want));
      end
      served_last = want;
    end

    // waits of a ready record and of full packers while the port moves
    if (dut.record_valid && !dut.grant[4]) begin
      record_wait++;
    end else begin
      record_wait = 0;
    end
    if (record_wait > record_wait_max && !random_ready) begin
      record_wait_max = record_wait;
    end
    for (int e = 0; e < 4; e++) begin
      if (dut.pack_full[e] && !dut.grant[e]) begin
        engine_wait[e]++;
      end else begin
        engine_wait[e] = 0;
      end
      if (engine_wait[e] > engine_wait_max && !random_ready) begin
        engine_wait_max = engine_wait[e];
      end
    end

    if (random_ready) begin
      rdat_ready <= ($urandom_range(0, 2) != 0);
    end
  end

  // One engine a cycle on the shared job bus. Each engine's thread takes the bus at a falling edge
  // and holds it for the cycle it drives.
  task automatic bus_cycle(input int engine, input logic [1:0] op, input logic [35:0] meta);
    while (bus_busy) begin
      @(negedge clk);
    end
    bus_busy = 1'b1;
    job_valid[engine] = 1'b1;
    job_op = op;
    job_meta = meta;
    @(negedge clk);
    job_valid[engine] = 1'b0;
    job_op = 2'($urandom());
    job_meta = 36'($urandom());
    bus_busy = 1'b0;
  endtask

  // DECODE beats, with COEF, CLAIM and CLEAR beats in between, at most four jobs ahead
  task automatic issue_jobs(input int engine);
    for (int j = 0; j < jobs_per_engine; j++) begin
      job_t job;

      job.rows = 4'($urandom_range(1, 15));
      job.set = 1'($urandom());
      job.meta = {16'($urandom()), 4'($urandom()), 2'(engine), 14'(j)};
      while (jobs_issued[engine] - jobs_done[engine] >= 4) begin
        @(negedge clk);
      end
      repeat ($urandom_range(0, 3)) begin
        bus_cycle(engine, 2'($urandom_range(1, 3)), 36'($urandom()));
      end
      bus_cycle(engine, 2'd0, job.meta);
      issued_jobs[engine].push_back(job);
      jobs_issued[engine]++;
    end
  endtask

  // egress of the jobs in handshake order: rows ascending, words 0 to 7, halves 0 and 1
  task automatic send_egress(input int engine);
    for (int j = 0; j < jobs_per_engine; j++) begin
      job_t job;
      int last_row;

      while (issued_jobs[engine].size() == 0) begin
        @(negedge clk);
      end
      repeat (3) @(negedge clk);
      job = issued_jobs[engine].pop_front();
      for (int r = 0; r < 4; r++) begin
        if (job.rows[r]) begin
          last_row = r;
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (job.rows[r]) begin
          for (int b = 0; b < 4; b++) begin
            rdat_beat_t beat;

            beat.info = {6'd0, 2'(b), job.meta[19:16], job.meta[20 + 4*r +: 4], job.meta[15:0]};
            beat.last = (r == last_row) && (b == 3);
            beat.set = job.set;
            for (int k = 0; k < 4; k++) begin
              logic [127:0] chunk;

              chunk = {$urandom(), $urandom(), $urandom(), $urandom()};
              beat.data[128*k +: 128] = chunk;
              egr_valid[engine] = 1'b1;
              egr_data[128*engine +: 128] = chunk;
              egr_set[engine] = job.set;
              egr_row[2*engine +: 2] = 2'(r);
              egr_word[3*engine +: 3] = 3'(2 * b + k / 2);
              egr_half[engine] = 1'(k % 2);
              egr_last[engine] = beat.last && (k == 3);
              if (k == 3) begin
                expected_beats[engine].push_back(beat);
              end
              do begin
                @(negedge clk);
              end while (!egr_taken[engine]);
              egr_valid[engine] = 1'b0;
              if ($urandom_range(0, 7) == 0) begin
                repeat ($urandom_range(1, 4)) @(negedge clk);
              end
            end
          end
        end
      end
    end
  endtask

  task automatic send_records();
    for (int n = 0; n < records_to_send; n++) begin
      repeat ($urandom_range(0, 20)) @(negedge clk);
      rec_valid = 1'b1;
      rec_data = {$urandom(), $urandom()};
      do begin
        @(negedge clk);
      end while (!record_taken);
      rec_valid = 1'b0;
    end
  endtask

  initial begin
    break_model = $test$plusargs("break_merge");
    for (int e = 0; e < 4; e++) begin
      jobs_done[e] = 0;
      jobs_issued[e] = 0;
      engine_wait[e] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // full load with the port always ready, then with a random ready
    for (int phase = 0; phase < 2; phase++) begin
      random_ready = (phase == 1);
      fork
        issue_jobs(0);
        issue_jobs(1);
        issue_jobs(2);
        issue_jobs(3);
        send_egress(0);
        send_egress(1);
        send_egress(2);
        send_egress(3);
        send_records();
      join
      random_ready = 1'b0;
      rdat_ready = 1'b1;
      repeat (20) @(negedge clk);
    end

    for (int e = 0; e < 4; e++) begin
      if (expected_beats[e].size() != 0) begin
        fail($sformatf("engine %0d: %0d beats never left", e, expected_beats[e].size()));
      end
      if (jobs_done[e] != 2 * jobs_per_engine) begin
        fail($sformatf("engine %0d: %0d jobs done of %0d", e, jobs_done[e], 2 * jobs_per_engine));
      end
    end
    if (expected_records.size() != 0) begin
      fail($sformatf("%0d records never left", expected_records.size()));
    end
    if (streak_max < 4) begin
      fail($sformatf("at most %0d beats back to back with the port always ready", streak_max));
    end
    if (record_wait_max > 4 || engine_wait_max > 4) begin
      fail($sformatf("round robin: a record waited %0d cycles, a packer %0d", record_wait_max,
                     engine_wait_max));
    end

    $display("merge: %0d data beats, %0d records, longest wait %0d (record) %0d (packer), %0d back to back, %0d errors",
             beats_seen, records_seen, record_wait_max, engine_wait_max, streak_max, errors);
    finished = 1'b1;
  end

endmodule
