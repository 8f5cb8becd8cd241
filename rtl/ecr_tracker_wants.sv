// Finds degraded reads that wait for a landing set and hands one at a time to the decide pipeline
// while a set is free, round-robin over the entries of the degraded table
module ecr_tracker_wants (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic [15:0]  want,
  input  logic [127:0] want_slot,
  input  logic         set_free,
  output logic         event_valid,
  output logic [7:0]   event_slot,
  input  logic         event_accept
);

  // next waiting entry after the last one served
  logic [3:0] pointer_q;
  logic [3:0] pick;
  logic       pick_valid;
  logic [2:0] holdoff_q;

  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      if (want[4'(pointer_q + 4'(i))]) begin
        pick = 4'(pointer_q + 4'(i));
        pick_valid = 1'b1;
      end
    end
  end

  // The decide stage clears a want flag three cycles after it takes the event, so the next event
  // waits that long and never repeats a slot that is being served.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_valid <= 1'b0;
      event_slot <= '0;
      pointer_q <= '0;
      holdoff_q <= '0;
    end else begin
      if (event_valid & event_accept) begin
        event_valid <= 1'b0;
        holdoff_q <= 3'd4;
      end else if (~event_valid & (holdoff_q == 3'd0) & set_free & pick_valid) begin
        event_valid <= 1'b1;
        event_slot <= want_slot[8*pick +: 8];
        pointer_q <= pick + 4'd1;
      end
      if (holdoff_q != 3'd0) begin
        holdoff_q <= holdoff_q - 3'd1;
      end
    end
  end

endmodule
