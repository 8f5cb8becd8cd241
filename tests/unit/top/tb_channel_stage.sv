// Unit testbench of the channel stage: a chain of two-entry stages, a register-only stage and a lane

module tb_channel_stage (
  output bit finished,
  output int errors
);

  localparam int WIDTH = 20;
  localparam int CHAIN = 3;
  localparam int STALLS = 3;
  localparam int LANE = STALLS + 1;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;

  // a chain of three two-entry stages
  logic             hop_valid [CHAIN+1];
  logic             hop_ready [CHAIN+1];
  logic [WIDTH-1:0] hop_data [CHAIN+1];

  // one register-only stage
  logic             plain_in_valid = 1'b0;
  logic [WIDTH-1:0] plain_in_data = '0;
  logic             plain_out_valid;
  logic [WIDTH-1:0] plain_out_data;
  logic             plain_in_ready;

  // a lane as the top builds it, one two-entry stage and then single registers
  logic             lane_rst_n = 1'b0;
  logic             lane_valid [LANE+1];
  logic             lane_ready [LANE+1];
  logic [WIDTH-1:0] lane_data [LANE+1];
  logic             lane_source_valid = 1'b0;
  logic [WIDTH-1:0] lane_source_data = '0;
  logic             lane_sink_ready = 1'b0;

  logic             source_valid = 1'b0;
  logic [WIDTH-1:0] source_data = '0;
  logic             sink_ready = 1'b0;

  int cycle = 0;
  int sent = 0;
  int received = 0;
  int gaps = 0;
  bit break_model = 1'b0;
  bit count_gaps = 1'b0;
  bit random_valid = 1'b0;
  bit random_ready = 1'b0;
  bit source_stopped = 1'b0;
  logic [WIDTH-1:0] plain_expected = '0;
  logic             plain_expected_valid = 1'b0;
  // the stage leaves reset a cycle after rst_n, through its local reset register
  logic             plain_reset_n = 1'b0;

  // lane scoreboard
  logic [WIDTH-1:0] lane_expected [$];
  logic             lane_reset_n = 1'b0;
  logic [WIDTH-1:0] lane_held_data;
  bit               lane_held = 1'b0;
  bit               lane_taken = 1'b0;
  bit               lane_random_valid = 1'b0;
  bit               lane_random_ready = 1'b0;
  bit               lane_stopped = 1'b0;
  bit               lane_count_gaps = 1'b0;
  int               lane_sent = 0;
  int               lane_received = 0;
  int               lane_flushed = 0;
  int               lane_gaps = 0;
  int               lane_resets = 0;

  assign hop_valid[0] = source_valid;
  assign hop_data[0] = source_data;
  assign hop_ready[CHAIN] = sink_ready;

  for (genvar k = 0; k < CHAIN; k++) begin : g_chain
    ecr_channel_stage #(
      .WIDTH(WIDTH),
      .HANDSHAKE(1'b1)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .in_valid(hop_valid[k]),
      .in_ready(hop_ready[k]),
      .in_data(hop_data[k]),
      .out_valid(hop_valid[k+1]),
      .out_ready(hop_ready[k+1]),
      .out_data(hop_data[k+1])
    );
  end

  assign lane_valid[0] = lane_source_valid;
  assign lane_data[0] = lane_source_data;
  assign lane_ready[LANE] = lane_sink_ready;

  for (genvar k = 0; k < LANE; k++) begin : g_lane
    ecr_channel_stage #(
      .WIDTH(WIDTH),
      .HANDSHAKE(1'b1),
      .STALL(k != 0)
    ) u_stage (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_en(1'b0),
      .in_valid(lane_valid[k]),
      .in_ready(lane_ready[k]),
      .in_data(lane_data[k]),
      .out_valid(lane_valid[k+1]),
      .out_ready(lane_ready[k+1]),
      .out_data(lane_data[k+1])
    );
  end

  ecr_channel_stage #(
    .WIDTH(WIDTH),
    .HANDSHAKE(1'b0)
  ) u_plain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(plain_in_valid),
    .in_ready(plain_in_ready),
    .in_data(plain_in_data),
    .out_valid(plain_out_valid),
    .out_ready(1'b0),
    .out_data(plain_out_data)
  );

  always #0.357 clk = ~clk;

  function automatic void fail(input string what);
    $error("channel stage: %s", what);
    errors++;
  endfunction

  // Beats carry their sequence number, so a lost or repeated beat shows as a wrong number.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (hop_valid[0] && hop_ready[0]) begin
        sent++;
        source_data <= source_data + 1'b1;
      end
      if (hop_valid[CHAIN] && hop_ready[CHAIN]) begin
        logic [WIDTH-1:0] want;

        want = WIDTH'(received);
        if (break_model && received == 100) begin
          want = ~want;
        end
        if (hop_data[CHAIN] !== want) begin
          fail($sformatf("beat %0h at cycle %0d, expected %0h", hop_data[CHAIN], cycle, want));
        end
        received++;
      end
      if (count_gaps && !hop_valid[CHAIN]) begin
        gaps++;
      end
      if (!plain_in_ready) begin
        fail("the register-only stage is not always ready");
      end
      if (plain_out_valid !== plain_expected_valid || (plain_expected_valid && plain_out_data !== plain_expected)) begin
        fail($sformatf("register-only stage: %b %h at cycle %0d, expected %b %h", plain_out_valid,
                       plain_out_data, cycle, plain_expected_valid, plain_expected));
      end
    end
    plain_reset_n <= rst_n;
    plain_expected_valid <= plain_reset_n & plain_in_valid;
    plain_expected <= plain_reset_n ? plain_in_data : '0;
  end

  // source, sink and the register-only stage's input change at the falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      source_valid <= !source_stopped && (random_valid ? ($urandom_range(0, 3) != 0) : 1'b1);
      sink_ready <= random_ready ? ($urandom_range(0, 2) != 0) : 1'b1;
      plain_in_valid <= 1'($urandom());
      plain_in_data <= WIDTH'($urandom());
    end
  end

  // Lane monitor. Beats carry sequence numbers as in the chain. A reset empties the lane at the edge
  // where the stages' local reset is low, so the beats still inside at that edge are struck from the
  // expectation, and every beat taken after it must arrive exactly once.
  always @(posedge clk) begin
    lane_reset_n <= lane_rst_n;

    if (lane_valid[LANE] && lane_ready[LANE]) begin
      if (lane_expected.size() == 0) begin
        fail($sformatf("lane: beat %0h out of nothing at cycle %0d", lane_data[LANE], cycle));
      end else begin
        logic [WIDTH-1:0] want;

        want = lane_expected.pop_front();
        if (lane_data[LANE] !== want) begin
          fail($sformatf("lane: beat %0h at cycle %0d, expected %0h", lane_data[LANE], cycle, want));
        end
      end
      lane_received++;
    end

    if (lane_held && (lane_valid[LANE] !== 1'b1 || lane_data[LANE] !== lane_held_data)) begin
      fail($sformatf("lane: stalled beat %0h dropped or changed at cycle %0d", lane_held_data, cycle));
    end
    lane_held = lane_reset_n && lane_valid[LANE] && !lane_ready[LANE];
    lane_held_data = lane_data[LANE];

    lane_taken = lane_valid[0] && lane_ready[0];
    if (lane_taken) begin
      if (!lane_reset_n) begin
        fail($sformatf("lane: beat %0h taken while the local reset holds at cycle %0d", lane_data[0],
                       cycle));
      end
      lane_expected.push_back(lane_data[0]);
      lane_sent++;
      lane_source_data <= lane_source_data + 1'b1;
    end

    if (!lane_reset_n) begin
      lane_flushed += lane_expected.size();
      lane_expected.delete();
    end

    if (lane_count_gaps && !lane_valid[LANE]) begin
      lane_gaps++;
    end
  end

  // The lane's source holds a beat until it is taken, also across a reset.
  always @(negedge clk) begin
    if (!lane_source_valid || lane_taken) begin
      lane_source_valid <= !lane_stopped && (lane_random_valid ? ($urandom_range(0, 3) != 0) : 1'b1);
    end
    lane_sink_ready <= lane_random_ready ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  // The ready of each stage must not follow the next one's ready within the cycle.
  task automatic check_registered_ready();
    logic ready_before;
    logic kept;

    @(negedge clk);
    #0.05;
    ready_before = hop_ready[CHAIN-1];
    kept = sink_ready;
    sink_ready = ~kept;
    #0.05;
    if (hop_ready[CHAIN-1] !== ready_before) begin
      fail("in_ready follows out_ready within the cycle");
    end
    sink_ready = kept;
  endtask

  task automatic drain();
    random_valid = 1'b1;
    random_ready = 1'b0;
    source_stopped = 1'b1;
    repeat (20) @(negedge clk);
    if (received != sent) begin
      fail($sformatf("%0d beats sent, %0d received", sent, received));
    end
    source_stopped = 1'b0;
  endtask

  task automatic lane_reset(input int length);
    lane_rst_n = 1'b0;
    repeat (length) @(negedge clk);
    lane_rst_n = 1'b1;
    lane_resets++;
  endtask

  task automatic lane_test();
    int start;

    repeat (2) @(negedge clk);
    lane_rst_n = 1'b1;

    // always valid and always ready: a beat a cycle once the lane has filled
    repeat (LANE + 2) @(negedge clk);
    start = lane_received;
    lane_count_gaps = 1'b1;
    repeat (200) @(negedge clk);
    lane_count_gaps = 1'b0;
    if (lane_received - start != 200 || lane_gaps != 0) begin
      fail($sformatf("lane: %0d beats and %0d empty cycles in 200 cycles with the sink always ready",
                     lane_received - start, lane_gaps));
    end

    // always valid and a random ready: the lane never runs dry
    lane_random_ready = 1'b1;
    repeat (3) @(negedge clk);
    lane_count_gaps = 1'b1;
    repeat (400) @(negedge clk);
    lane_count_gaps = 1'b0;
    if (lane_gaps != 0) begin
      fail($sformatf("lane: ran dry %0d times with its source always valid", lane_gaps));
    end

    // random valid and random ready, with resets of one to three cycles in mid-traffic
    lane_random_valid = 1'b1;
    for (int n = 0; n < 8; n++) begin
      repeat ($urandom_range(20, 80)) @(negedge clk);
      lane_reset($urandom_range(1, 3));
    end
    repeat (100) @(negedge clk);

    // drain
    lane_random_ready = 1'b0;
    lane_stopped = 1'b1;
    repeat (LANE + 10) @(negedge clk);
    if (lane_expected.size() != 0 || lane_received + lane_flushed != lane_sent) begin
      fail($sformatf("lane: %0d beats sent, %0d received, %0d cleared by reset, %0d missing", lane_sent,
                     lane_received, lane_flushed, lane_expected.size()));
    end

    // reset empties every stage
    lane_stopped = 1'b0;
    repeat (10) @(negedge clk);
    lane_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    for (int k = 1; k <= LANE; k++) begin
      if (lane_valid[k] !== 1'b0) begin
        fail($sformatf("lane stage %0d holds a beat in reset", k - 1));
      end
    end
    lane_rst_n = 1'b1;
    lane_resets++;
  endtask

  initial begin
    int start;

    break_model = $test$plusargs("break_stage");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // always valid and always ready: a beat a cycle once the chain has filled
    repeat (CHAIN + 1) @(negedge clk);
    start = received;
    repeat (200) @(negedge clk);
    if (received - start != 200) begin
      fail($sformatf("%0d beats in 200 cycles with the sink always ready", received - start));
    end

    // always valid and a random ready: the last stage never runs dry
    random_ready = 1'b1;
    repeat (3) @(negedge clk);
    count_gaps = 1'b1;
    repeat (400) @(negedge clk);
    count_gaps = 1'b0;
    if (gaps != 0) begin
      fail($sformatf("the chain ran dry %0d times with its source always valid", gaps));
    end
    for (int n = 0; n < 20; n++) begin
      check_registered_ready();
    end

    // random valid and random ready
    random_valid = 1'b1;
    repeat (600) @(negedge clk);
    drain();

    // reset empties the chain
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    for (int k = 1; k <= CHAIN; k++) begin
      if (hop_valid[k] !== 1'b0) begin
        fail($sformatf("stage %0d holds a beat in reset", k - 1));
      end
    end
    rst_n = 1'b1;

    lane_test();

    $display("channel stage: %0d beats through the chain, %0d through the lane (%0d cleared by %0d resets), %0d errors",
             received, lane_received, lane_flushed, lane_resets, errors);
    finished = 1'b1;
  end

endmodule
