// Reset synchronizer: asynchronous assertion, synchronized release
module ecr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic release_stage1;
  logic release_stage2;

  // The kit has no scan flop with an asynchronous reset, so the port is ANDed onto the output to assert at
  // once and the two flops only delay the release. In test mode the output follows the port directly,
  // which gives the tester full control of every reset.
  always_ff @(posedge clk) begin
    release_stage1 <= rst_n;
    release_stage2 <= release_stage1;
  end

  assign rst_sync_n = test_mode ? rst_n : (rst_n & release_stage2);

endmodule
