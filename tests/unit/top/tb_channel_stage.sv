// Unit testbench of the channel stage, in both kinds and in a chain of three

module tb_channel_stage (
  output bit finished,
  output int errors
);

  localparam int WIDTH = 20;
  localparam int CHAIN = 3;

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
      .in_valid(hop_valid[k]),
      .in_ready(hop_ready[k]),
      .in_data(hop_data[k]),
      .out_valid(hop_valid[k+1]),
      .out_ready(hop_ready[k+1]),
      .out_data(hop_data[k+1])
    );
  end

  ecr_channel_stage #(
    .WIDTH(WIDTH),
    .HANDSHAKE(1'b0)
  ) u_plain (
    .clk(clk),
    .rst_n(rst_n),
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

    $display("channel stage: %0d beats through the chain, %0d errors", received, errors);
    finished = 1'b1;
  end

endmodule
