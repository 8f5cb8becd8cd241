// On-chip clock controller for scan test and the test-mode clock selection.
// In test mode the core clock is scan_clk while scan_en is high. When the synchronized scan_en falls, the
// capture gate on clk opens for exactly two cycles (launch and capture) and stays shut until scan_en rises
// again. Both multiplexers are switched by test_mode alone, so scan_en only ever acts through clock gates.
module ecr_clock_ctrl (
  input  logic clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_clk,
  output logic apb_clk,
  output logic capture_hold
);

  logic       shift_sync;
  logic [1:0] pulses_left;
  logic       capture_enable;
  logic       shift_enable;
  logic       shift_clk;
  logic       capture_clk;
  logic       test_clk;

  // scan_en into the clk domain
  ecr_sync #(
    .WIDTH(1)
  ) u_shift_sync (
    .clk(clk),
    .rst_n(1'b1),
    .hold(1'b0),
    .d(scan_en),
    .q(shift_sync)
  );

  // capture pulse counter
  always_ff @(posedge clk) begin
    if (!test_mode) begin
      pulses_left <= 2'd0;
      capture_enable <= 1'b0;
    end else if (shift_sync) begin
      pulses_left <= 2'd2;
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= pulses_left != 2'd0;
      if (pulses_left != 2'd0) begin
        pulses_left <= pulses_left - 2'd1;
      end
    end
  end

  // test clock gates
  assign shift_enable = test_mode & scan_en;

  ecr_clock_gate u_shift_gate (
    .clk(scan_clk),
    .enable(shift_enable),
    .scan_en(1'b0),
    .gated_clk(shift_clk)
  );

  ecr_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .scan_en(1'b0),
    .gated_clk(capture_clk)
  );

  // scan_clk must rest low during capture. The shift gate then closes as soon as scan_en falls and the
  // capture gate opens at least two clk cycles later, so the two gated clocks never overlap.
  assign test_clk = shift_clk | capture_clk;

  // mode multiplexers
  ecr_clock_mux u_core_mux (
    .clk0(clk),
    .clk1(test_clk),
    .select(test_mode),
    .clk_out(core_clk)
  );

  ecr_clock_mux u_apb_mux (
    .clk0(pclk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(apb_clk)
  );

  // Holding the first synchronizer stages for the whole of test mode is enough, because scan_en selects
  // the scan path of those flops during shift anyway.
  assign capture_hold = test_mode;

endmodule
