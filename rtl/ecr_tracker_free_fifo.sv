// Free slots of one context bank, oldest freed first
module ecr_tracker_free_fifo #(
  parameter logic BANK = 1'b0
) (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       push,
  input  logic [6:0] push_index,
  input  logic       pop,
  output logic [7:0] head_slot,
  output logic       empty,
  output logic [7:0] count
);

  logic [6:0] entry_q [128];
  logic [6:0] read_q;
  logic [6:0] write_q;

  // After reset every slot of the bank is free, in slot order.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 128; i++) begin
        entry_q[i] <= 7'(i);
      end
      read_q <= '0;
      write_q <= '0;
      count <= 8'd128;
    end else begin
      if (push) begin
        entry_q[write_q] <= push_index;
        write_q <= write_q + 7'd1;
      end
      if (pop) begin
        read_q <= read_q + 7'd1;
      end
      count <= count + {7'd0, push} - {7'd0, pop};
    end
  end

  assign head_slot = {entry_q[read_q], BANK};
  assign empty = (count == 8'd0);

endmodule
