// Free slots of one context bank, found in the slot state. Two registers hold the next two free
// slots, lowest number first, and the search refills them from the state map in one cycle. A slot
// taken in the last cycle still reads as free in the map, so the search skips it.
module ecr_tracker_free_fifo #(
  parameter logic BANK = 1'b0
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic [127:0] free_map,
  input  logic         taken_valid,
  input  logic [6:0]   taken_index,
  input  logic         push,
  input  logic         pop,
  output logic [7:0]   head_slot,
  output logic         empty,
  output logic [7:0]   count
);

  logic       head_valid_q;
  logic [6:0] head_q;
  logic       next_valid_q;
  logic [6:0] next_q;

  // lowest free slot that is not held or taken
  logic [127:0] open;
  logic         found;
  logic [6:0]   found_index;

  always_comb begin
    open = free_map;
    if (head_valid_q) begin
      open[head_q] = 1'b0;
    end
    if (next_valid_q) begin
      open[next_q] = 1'b0;
    end
    if (taken_valid) begin
      open[taken_index] = 1'b0;
    end
  end

  logic [8:0] lowest;

  assign lowest = ecr_tracker_pkg::lowest_set({128'd0, open});
  assign found = lowest[8];
  assign found_index = lowest[6:0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      count <= 8'd128;
    end else begin
      if (pop | ~head_valid_q) begin
        if (next_valid_q) begin
          head_valid_q <= 1'b1;
          next_valid_q <= found;
        end else begin
          head_valid_q <= found;
          next_valid_q <= 1'b0;
        end
      end else if (~next_valid_q) begin
        next_valid_q <= found;
      end
      if (push & ~pop) begin
        count <= 8'(ecr_tracker_pkg::add_fast({24'd0, count}, 32'd0, 1'b1));
      end else if (pop & ~push) begin
        count <= 8'(ecr_tracker_pkg::add_fast({24'd0, count}, 32'hFFFF_FFFF, 1'b0));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop | ~head_valid_q) begin
      if (next_valid_q) begin
        head_q <= next_q;
        next_q <= found_index;
      end else begin
        head_q <= found_index;
      end
    end else if (~next_valid_q) begin
      next_q <= found_index;
    end
  end

  assign head_slot = {head_q, BANK};
  assign empty = ~head_valid_q;

endmodule
