// Shard request arbiter: survivor and parity reads of the landing sets first, round-robin over the
// sets, then the splitter's original reads, into the sreq output register. The first read of a new
// claim may go in the cycle its engine takes the CLAIM; job_ready then only selects among requests
// that are already chosen, so it drives no more than the last multiplexer in front of the register.
module ecr_tracker_arbiter (
  input  logic          clk,
  input  logic          rst_sync_n,

  input  logic [7:0]    set_valid,
  input  logic [7:0]    set_fast,
  // sets that will request in the next cycle, as their engine's pacing ends
  input  logic [7:0]    set_soon,
  input  logic [3:0]    job_ready,
  input  logic [1023:0] set_data,
  output logic [7:0]    set_grant,

  input  logic          read_valid,
  input  logic [127:0]  read_data,
  output logic          read_grant,

  output logic          sreq_valid,
  input  logic          sreq_ready,
  output logic [127:0]  sreq_data,

  // slot of the read that entered the output register in the last cycle
  output logic          issued_valid,
  output logic [7:0]    issued_slot,
  // a copy of issued_slot for the decide pipeline's compares
  output logic [7:0]    issued_slot_copy
);

  logic       load;
  logic [2:0] pointer_q;
  logic [2:0] next_pick;
  logic       next_pick_valid;
  logic [2:0] pick;
  logic [7:0] pick_select_q;
  logic       pick_valid;

  assign load = ~sreq_valid | sreq_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pick_select_q <= '0;
      pick <= '0;
    end else begin
      pick_select_q <= {7'd0, next_pick_valid} << next_pick;
      pick <= next_pick;
    end
  end

  assign pick_valid = ((pick_select_q & set_valid) != 8'd0);

  // Fast requests, at most one per engine as its job register holds one op. Their data is chosen
  // before job_ready is known.
  logic [3:0]   fast_offer;
  logic [127:0] fast_data [4];
  logic [3:0]   fast_take;
  logic         fast_any;
  logic [127:0] slow_data;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      fast_offer[e] = set_fast[2 * e] | set_fast[2 * e + 1];
      fast_data[e] = set_fast[2 * e + 1] ? set_data[128 * (2 * e + 1) +: 128] : set_data[128 * (2 * e) +: 128];
    end
    slow_data = '0;
    for (int x = 0; x < 8; x++) begin
      slow_data = slow_data | ({128{pick_select_q[x]}} & set_data[128*x +: 128]);
    end
    slow_data = pick_valid ? slow_data : read_data;
  end

  // lowest engine first
  always_comb begin
    fast_take = '0;
    for (int e = 3; e >= 0; e--) begin
      if (fast_offer[e] & job_ready[e]) begin
        fast_take = 4'd1 << e;
      end
    end
  end

  assign fast_any = (fast_take != 4'd0);

  // Rotating priority from the set after the last winner. The choice is registered and used in
  // the next cycle if that set still requests. It leaves out both sets of an engine granted in
  // this cycle, as the engine's pacing holds them back from the next cycle on, takes in the sets
  // whose pacing ends now, and starts after a set granted now.
  logic [7:0] available;
  logic [2:0] next_pointer;
  logic       slow_grant;

  assign slow_grant = load & pick_valid & ~fast_any;
  assign next_pointer = slow_grant ? 3'(pick + 3'd1) : pointer_q;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic granted;
      granted = (slow_grant & (pick[2:1] == 2'(e))) | (load & fast_take[e]);
      available[2 * e] = (set_valid[2 * e] & ~granted) | set_soon[2 * e];
      available[2 * e + 1] = (set_valid[2 * e + 1] & ~granted) | set_soon[2 * e + 1];
    end
    next_pick = '0;
    next_pick_valid = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (available[3'(next_pointer + 3'(i))]) begin
        next_pick = 3'(next_pointer + 3'(i));
        next_pick_valid = 1'b1;
      end
    end
  end

  always_comb begin
    set_grant = '0;
    set_grant[pick] = load & pick_valid & ~fast_any;
    for (int e = 0; e < 4; e++) begin
      set_grant[2 * e] = set_grant[2 * e] | (load & fast_take[e] & set_fast[2 * e]);
      set_grant[2 * e + 1] = set_grant[2 * e + 1] | (load & fast_take[e] & set_fast[2 * e + 1]);
    end
  end

  assign read_grant = load & ~fast_any & ~pick_valid & read_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sreq_valid <= 1'b0;
      pointer_q <= '0;
      issued_valid <= 1'b0;
    end else begin
      if (load) begin
        sreq_valid <= fast_any | pick_valid | read_valid;
      end
      if (load & pick_valid & ~fast_any) begin
        pointer_q <= pick + 3'd1;
      end
      issued_valid <= load & (fast_any | pick_valid | read_valid);
    end
  end

  logic [127:0] next_data;

  always_ff @(posedge clk) begin
    if (load & (fast_any | pick_valid | read_valid)) begin
      sreq_data <= next_data;
      issued_slot_copy <= next_data[7:0];
    end
  end

  always_comb begin
    next_data = ({128{fast_take[0]}} & fast_data[0]) | ({128{fast_take[1]}} & fast_data[1])
                | ({128{fast_take[2]}} & fast_data[2]) | ({128{fast_take[3]}} & fast_data[3])
                | ({128{~fast_any}} & slow_data);
  end

  assign issued_slot = sreq_data[7:0];

endmodule
