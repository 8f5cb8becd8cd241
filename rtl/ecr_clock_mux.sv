// Clock multiplexer for a static select (test_mode)
module ecr_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic gated_clk0;
  logic gated_clk1;

  // Each input passes through its own clock gate, so a change of select only ever stops or starts whole
  // high phases and never cuts a pulse. Select must change while the incoming clock is idle low, otherwise
  // the two sides can overlap for one pulse.
  ICGx1_ASAP7_75t_R u_gate0 (
    .CLK(clk0),
    .ENA(~select),
    .SE(1'b0),
    .GCLK(gated_clk0)
  );

  ICGx1_ASAP7_75t_R u_gate1 (
    .CLK(clk1),
    .ENA(select),
    .SE(1'b0),
    .GCLK(gated_clk1)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A(gated_clk0),
    .B(gated_clk1),
    .Y(clk_out)
  );

endmodule
