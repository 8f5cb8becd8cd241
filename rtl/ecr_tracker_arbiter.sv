// Shard request arbiter: survivor and parity reads of the landing sets first, round-robin over the
// sets, then the splitter's original reads, into the sreq output register
module ecr_tracker_arbiter (
  input  logic          clk,
  input  logic          rst_sync_n,

  input  logic [7:0]    set_valid,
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
  output logic [7:0]    issued_slot
);

  logic       load;
  logic [2:0] pointer_q;
  logic [2:0] pick;
  logic       pick_valid;

  assign load = ~sreq_valid | sreq_ready;

  // rotating priority from the set after the last winner
  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (set_valid[3'(pointer_q + 3'(i))]) begin
        pick = 3'(pointer_q + 3'(i));
        pick_valid = 1'b1;
      end
    end
  end

  always_comb begin
    set_grant = '0;
    set_grant[pick] = load & pick_valid;
  end

  assign read_grant = load & ~pick_valid & read_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sreq_valid <= 1'b0;
      pointer_q <= '0;
      issued_valid <= 1'b0;
    end else begin
      if (load) begin
        sreq_valid <= pick_valid | read_valid;
      end
      if (load & pick_valid) begin
        pointer_q <= pick + 3'd1;
      end
      issued_valid <= load & (pick_valid | read_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (load & (pick_valid | read_valid)) begin
      sreq_data <= pick_valid ? set_data[128*pick +: 128] : read_data;
    end
  end

  assign issued_slot = sreq_data[7:0];

endmodule
