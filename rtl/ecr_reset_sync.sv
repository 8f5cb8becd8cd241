// Reset synchronizer: release through two flops, assertion as set by ASYNC_ASSERT
module ecr_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_stage1;
  logic sync_stage2;

  if (ASYNC_ASSERT) begin : g_async
    // The port clears both flops at once, without a clock edge, and the release still takes the
    // second edge. Flops with an asynchronous reset have no scan twin, so this form is for logic
    // that is not scanned, and test_mode is not used.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage1 <= 1'b0;
        sync_stage2 <= 1'b0;
      end else begin
        sync_stage1 <= 1'b1;
        sync_stage2 <= sync_stage1;
      end
    end

    assign rst_sync_n = sync_stage2;
  end else begin : g_sync
    logic port_pass;

    // The port reaches nothing but this two-flop chain, so the logic behind it never sees the port
    // change between clock edges: the reset asserts and releases at the second edge after the port
    // changes, and a pulse that covers one edge gives one cycle of reset, never a broken one. The
    // kit's scan flops have no asynchronous reset, and the reset pulses are specified with their clock
    // running (Handloom-ECR integration notes, section Resets).
    always_ff @(posedge clk) begin
      sync_stage1 <= rst_n;
      sync_stage2 <= sync_stage1;
    end

    // In test mode the output follows the port directly, which gives the tester full control of every
    // reset. The port passes through a gate of its own, so that with test_mode held at 0 the gate's
    // output is constant and no path from the port reaches the logic around the chain.
    AND2x2_ASAP7_75t_R u_port_pass (
      .A(test_mode),
      .B(rst_n),
      .Y(port_pass)
    );

    assign rst_sync_n = port_pass | (~test_mode & sync_stage2);
  end

endmodule
