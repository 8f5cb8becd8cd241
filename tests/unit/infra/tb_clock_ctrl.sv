// Clock controller: two capture pulses for every phase of the scan_en fall, no runt pulses

module tb_clock_ctrl;

  localparam int CLK_HALF = 357;
  localparam int SCAN_HALF = 2500;
  localparam int PCLK_HALF = 2500;
  localparam int PHASE_STEP = 7;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_clk;
  logic apb_clk;
  logic capture_hold;

  int errors = 0;
  bit finished = 1'b0;
  int core_rises = 0;
  int apb_rises = 0;
  time core_rise_time = 0;
  time core_fall_time = 0;

  ecr_clock_ctrl dut (
    .clk(clk),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .capture_hold(capture_hold)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // pulse width monitor on the core clock
  always @(posedge core_clk) begin
    core_rises++;
    if (core_fall_time != 0 && $time - core_fall_time < CLK_HALF) begin
      $error("core_clk low phase of %0t ps at %0t", $time - core_fall_time, $time);
      errors++;
    end
    core_rise_time = $time;
  end

  always @(negedge core_clk) begin
    if ($time - core_rise_time < CLK_HALF) begin
      $error("core_clk runt pulse of %0t ps at %0t", $time - core_rise_time, $time);
      errors++;
    end
    core_fall_time = $time;
  end

  always @(posedge apb_clk) begin
    apb_rises++;
  end

  // The shift constraints hold the capture gate's enable at 0, so it must stay shut through
  // shift once scan_en has passed its synchronizer.
  int shift_edges = 0;

  always @(posedge clk) begin
    if (test_mode && scan_en) begin
      shift_edges++;
    end else begin
      shift_edges = 0;
    end
  end

  always @(negedge clk) begin
    if (shift_edges >= 4 && dut.capture_enable !== 1'b0) begin
      $error("capture gate enabled %0d clk cycles into shift at %0t", shift_edges, $time);
      errors++;
    end
  end

  task automatic scan_pulses(input int count);
    repeat (count) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
  endtask

  task automatic expect_rises(input string what, input int seen, input int expected);
    if (seen != expected) begin
      $error("%s: %0d clock pulses, expected %0d", what, seen, expected);
      errors++;
    end
  endtask

  int start_count;
  int phase;

  initial begin
    // functional mode passes clk and pclk
    #(20 * CLK_HALF);
    start_count = core_rises;
    #(40 * CLK_HALF);
    expect_rises("functional core_clk", core_rises - start_count, 20);
    start_count = apb_rises;
    #(20 * PCLK_HALF);
    expect_rises("functional apb_clk", apb_rises - start_count, 10);
    if (capture_hold !== 1'b0) begin
      $error("capture_hold set in functional mode");
      errors++;
    end

    // enter test mode with clk low and scan_clk idle
    @(negedge clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(20 * CLK_HALF);
    if (capture_hold !== 1'b1) begin
      $error("capture_hold clear in test mode");
      errors++;
    end

    // shift passes scan_clk to both domains
    start_count = core_rises;
    scan_pulses(8);
    expect_rises("shift core_clk", core_rises - start_count, 8);

    // capture at every phase of clk
    for (phase = 0; phase < 2 * CLK_HALF; phase += PHASE_STEP) begin
      @(posedge clk);
      #(phase);
      start_count = core_rises;
      scan_en = 1'b0;
      #(30 * CLK_HALF);
      expect_rises($sformatf("capture at phase %0d ps", phase), core_rises - start_count, 2);
      start_count = core_rises;
      scan_en = 1'b1;
      #(10 * CLK_HALF);
      expect_rises($sformatf("idle after capture at phase %0d ps", phase), core_rises - start_count, 0);
      start_count = core_rises;
      scan_pulses(3);
      expect_rises($sformatf("shift after capture at phase %0d ps", phase), core_rises - start_count, 3);
    end

    // the APB domain sees scan_clk only
    start_count = apb_rises;
    scan_pulses(5);
    #(4 * PCLK_HALF);
    expect_rises("test-mode apb_clk", apb_rises - start_count, 5);

    $display("tb_clock_ctrl: %0d capture phases, %0d errors", (2 * CLK_HALF + PHASE_STEP - 1) / PHASE_STEP, errors);
    finished = 1'b1;
  end

endmodule
