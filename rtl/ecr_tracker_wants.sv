// Hands slots that wait for a resource to the decide pipeline, one at a time: degraded reads that
// wait for a landing set while one is free, round-robin over the table entries, and slots that wait
// for a table entry while one is free. The 256 waiting flags are searched in two registered steps,
// sixteen groups of sixteen, round-robin over the groups.
module ecr_tracker_wants (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic [15:0]  want,
  input  logic [127:0] want_slot,
  input  logic         set_free,
  input  logic [255:0] recheck,
  input  logic         entry_free,
  output logic         event_valid,
  output logic [7:0]   event_slot,
  input  logic         event_accept
);

  // next waiting entry after the last one served
  logic [3:0] entry_pointer_q;
  logic [3:0] entry_pick;
  logic       entry_pick_valid;

  always_comb begin
    entry_pick = '0;
    entry_pick_valid = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      if (want[4'(entry_pointer_q + 4'(i))]) begin
        entry_pick = 4'(entry_pointer_q + 4'(i));
        entry_pick_valid = 1'b1;
      end
    end
  end

  // groups of slots waiting for an entry, then the lowest slot in the next group
  logic [15:0] group_q;
  logic [3:0]  group_pointer_q;
  logic [3:0]  group_pick;
  logic        group_pick_valid;
  logic [15:0] members;
  logic [3:0]  member_pick;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_q <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_q[g] <= (recheck[16*g +: 16] != 16'd0);
      end
    end
  end

  always_comb begin
    group_pick = '0;
    group_pick_valid = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      if (group_q[4'(group_pointer_q + 4'(i))]) begin
        group_pick = 4'(group_pointer_q + 4'(i));
        group_pick_valid = 1'b1;
      end
    end
    members = recheck[16*group_pick +: 16];
    member_pick = '0;
    for (int i = 15; i >= 0; i--) begin
      if (members[i]) begin
        member_pick = 4'(i);
      end
    end
  end

  // The decide stage clears a flag four cycles after it takes the event, so the next event waits
  // that long and never repeats a slot that is being served.
  logic [2:0] holdoff_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_valid <= 1'b0;
      event_slot <= '0;
      entry_pointer_q <= '0;
      group_pointer_q <= '0;
      holdoff_q <= '0;
    end else begin
      if (event_valid & event_accept) begin
        event_valid <= 1'b0;
        holdoff_q <= 3'd4;
      end else if (~event_valid & (holdoff_q == 3'd0)) begin
        if (set_free & entry_pick_valid) begin
          event_valid <= 1'b1;
          event_slot <= want_slot[8*entry_pick +: 8];
          entry_pointer_q <= entry_pick + 4'd1;
        end else if (entry_free & group_pick_valid & (members != 16'd0)) begin
          event_valid <= 1'b1;
          event_slot <= {group_pick, member_pick};
          group_pointer_q <= group_pick + 4'd1;
        end
      end
      if (holdoff_q != 3'd0) begin
        holdoff_q <= holdoff_q - 3'd1;
      end
    end
  end

endmodule
