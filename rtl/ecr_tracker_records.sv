// Completion record queue towards the merge
module ecr_tracker_records (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        decide_write,
  input  logic [63:0] decide_record,
  input  logic        splitter_write,
  input  logic [63:0] splitter_record,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,

  output logic [3:0]  count
);

  logic [42:0] entry_q [8];

  // Only parent, status, rebuilt and superseded bits can be set in a record, so only those are kept.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [42:0] pack(input logic [63:0] record);
    return {record[59:48], record[43:32], record[18:0]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]  read_q;
  logic [2:0]  write_q;
  logic        pop;

  assign pop = rec_valid & rec_ready;

  // The decide pipeline writes first when both write in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_q <= '0;
      write_q <= '0;
      count <= '0;
    end else begin
      if (decide_write) begin
        entry_q[write_q] <= pack(decide_record);
      end
      if (splitter_write) begin
        entry_q[decide_write ? write_q + 3'd1 : write_q] <= pack(splitter_record);
      end
      write_q <= write_q + {2'd0, decide_write} + {2'd0, splitter_write};
      if (pop) begin
        read_q <= read_q + 3'd1;
      end
      count <= count + {3'd0, decide_write} + {3'd0, splitter_write} - {3'd0, pop};
    end
  end

  assign rec_valid = (count != 4'd0);
  assign rec_data = {4'd0, entry_q[read_q][42:31], 4'd0, entry_q[read_q][30:19], 13'd0, entry_q[read_q][18:0]};

endmodule
