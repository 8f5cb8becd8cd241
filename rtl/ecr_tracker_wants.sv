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

  import ecr_tracker_pkg::next_set_16;

  // Free sets and table entries are seen a cycle late. An event for a resource taken meanwhile
  // leaves the slot waiting as before, and it is served again later.
  logic set_free_q;
  logic entry_free_q;

  always_ff @(posedge clk) begin
    set_free_q <= set_free;
    entry_free_q <= entry_free;
  end
  import ecr_tracker_pkg::lowest_set;

  // The choices are registered and used a cycle later. A group that has emptied meanwhile shows
  // no member and gives no event.

  // next waiting entry after the last one served
  logic [3:0] entry_pointer_q;
  logic [4:0] entry_next;
  logic       entry_pick_valid_q;
  logic [3:0] entry_pick_q;
  logic [7:0] entry_pick_slot_q;

  assign entry_next = next_set_16(want, entry_pointer_q);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_pick_valid_q <= 1'b0;
    end else begin
      entry_pick_valid_q <= entry_next[4];
    end
    entry_pick_q <= entry_next[3:0];
    entry_pick_slot_q <= want_slot[8*entry_next[3:0] +: 8];
  end

  // groups of slots waiting for an entry, then the lowest slot in the next group
  logic [15:0] group_q;
  logic [3:0]  group_pointer_q;
  logic [4:0]  group_next;
  logic        group_pick_valid_q;
  logic [3:0]  group_pick_q;
  logic [15:0] members;
  logic [8:0]  member_lowest;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_q <= '0;
      group_pick_valid_q <= 1'b0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_q[g] <= (recheck[16*g +: 16] != 16'd0);
      end
      group_pick_valid_q <= group_next[4];
    end
    group_pick_q <= group_next[3:0];
  end

  assign group_next = next_set_16(group_q, group_pointer_q);
  assign members = recheck[16*group_pick_q +: 16];
  assign member_lowest = lowest_set({240'd0, members});

  // The decide stage clears a flag four cycles after it takes the event, and the choices are a
  // cycle old, so the next event waits five cycles and never repeats a slot that is being served.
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
        holdoff_q <= 3'd5;
      end else if (~event_valid & (holdoff_q == 3'd0)) begin
        if (set_free_q & entry_pick_valid_q) begin
          event_valid <= 1'b1;
          event_slot <= entry_pick_slot_q;
          entry_pointer_q <= entry_pick_q + 4'd1;
        end else if (entry_free_q & group_pick_valid_q & member_lowest[8]) begin
          event_valid <= 1'b1;
          event_slot <= {group_pick_q, member_lowest[3:0]};
          group_pointer_q <= group_pick_q + 4'd1;
        end
      end
      if (holdoff_q != 3'd0) begin
        holdoff_q <= holdoff_q - 3'd1;
      end
    end
  end

endmodule
