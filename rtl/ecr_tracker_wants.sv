// Finds slots that wait for a landing set and hands one at a time to the decide pipeline while a
// set is free. The 256 want flags are searched in two registered steps, sixteen groups of sixteen,
// round-robin over the groups.
module ecr_tracker_wants (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic [255:0] want,
  input  logic         set_free,
  output logic         event_valid,
  output logic [7:0]   event_slot,
  input  logic         event_accept
);

  // step 1: groups with a waiting slot
  logic [15:0] group_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_q <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_q[g] <= (want[16*g +: 16] != 16'd0);
      end
    end
  end

  // step 2: next group after the last one served, then the lowest waiting slot in it
  logic [3:0]  pointer_q;
  logic [3:0]  pick_group;
  logic        pick_valid;
  logic [3:0]  pick_slot;
  logic [15:0] members;
  logic [2:0]  holdoff_q;

  always_comb begin
    pick_group = '0;
    pick_valid = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      if (group_q[4'(pointer_q + 4'(i))]) begin
        pick_group = 4'(pointer_q + 4'(i));
        pick_valid = 1'b1;
      end
    end
    members = want[16*pick_group +: 16];
    pick_slot = '0;
    for (int i = 15; i >= 0; i--) begin
      if (members[i]) begin
        pick_slot = 4'(i);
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
      end else if (~event_valid & (holdoff_q == 3'd0) & set_free & pick_valid & (members != 16'd0)) begin
        event_valid <= 1'b1;
        event_slot <= {pick_group, pick_slot};
        pointer_q <= pick_group + 4'd1;
      end
      if (holdoff_q != 3'd0) begin
        holdoff_q <= holdoff_q - 3'd1;
      end
    end
  end

endmodule
