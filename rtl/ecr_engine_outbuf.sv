// Output buffer: one single-port macro holding two output sets of 4 rows x 8 words, at address
// 32 x set + 8 x row + word. Each result word of the MAC array is written row by row (requested
// rows only) within the 12 cycles before the next one; these writes win the port and egress
// reads take the other cycles. An output set is busy from the start of its decode until egress
// has sent its last beat, and is ready for egress once word 7 has been written.
module ecr_engine_outbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         start_valid,
  input  logic         start_outset,
  input  logic         start_set,
  input  logic [3:0]   start_rows,
  output logic [1:0]   outset_free,

  input  logic         res_valid,
  input  logic [2:0]   res_word,
  input  logic         res_outset,
  input  logic [3:0][255:0] res_data,

  output logic [1:0]   outset_ready,
  output logic [1:0]   outset_set,
  output logic [1:0][3:0] outset_rows,
  input  logic         done_valid,
  input  logic         done_outset,

  input  logic         rd_req,
  input  logic [5:0]   rd_addr,
  output logic         rd_grant,
  output logic [255:0] rd_data,

  input  logic         mbist_sel,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [5:0]   mbist_addr,
  input  logic [255:0] mbist_wdata,
  output logic [255:0] mbist_rdata
);

  // output set state
  logic [1:0]      busy_q;
  logic [1:0]      ready_q;
  logic [1:0]      set_q;
  logic [1:0][3:0] rows_q;

  // row writes of the current result word
  logic [3:0] write_rows_q;
  logic [2:0] write_word_q;
  logic       write_outset_q;
  logic [1:0] write_row;
  logic       writing;
  logic       word_done;

  assign writing = |write_rows_q;
  assign write_row = write_rows_q[0] ? 2'd0 : write_rows_q[1] ? 2'd1 : write_rows_q[2] ? 2'd2 : 2'd3;
  assign word_done = writing & ((write_rows_q & ~(4'd1 << write_row)) == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_rows_q <= 4'd0;
    end else if (res_valid) begin
      write_rows_q <= rows_q[res_outset];
    end else if (writing) begin
      write_rows_q[write_row] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      write_word_q <= res_word;
      write_outset_q <= res_outset;
    end
  end

  // A word of no requested rows still completes its set, so that a job with no rows ends.
  logic empty_last;

  assign empty_last = res_valid & (res_word == 3'd7) & (rows_q[res_outset] == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 2'b00;
      ready_q <= 2'b00;
    end else begin
      for (int o = 0; o < 2; o++) begin
        if (start_valid && start_outset == 1'(o)) begin
          busy_q[o] <= 1'b1;
        end else if (done_valid && done_outset == 1'(o)) begin
          busy_q[o] <= 1'b0;
        end
        if (word_done && write_word_q == 3'd7 && write_outset_q == 1'(o)) begin
          ready_q[o] <= 1'b1;
        end else if (empty_last && res_outset == 1'(o)) begin
          ready_q[o] <= 1'b1;
        end else if (done_valid && done_outset == 1'(o)) begin
          ready_q[o] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      set_q[start_outset] <= start_set;
      rows_q[start_outset] <= start_rows;
    end
  end

  assign outset_free = ~busy_q;
  assign outset_ready = ready_q;
  assign outset_set = set_q;
  assign outset_rows = rows_q;

  // port
  logic         port_ce;
  logic [5:0]   port_addr;

  assign rd_grant = rd_req & ~writing;
  assign port_ce = writing | rd_req;
  assign port_addr = writing ? {write_outset_q, write_row, write_word_q} : rd_addr;

  ecr_sram_64x256 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ce(port_ce),
    .we(writing),
    .addr(port_addr),
    .wdata(res_data[write_row]),
    .rdata(rd_data),
    .mbist_sel(mbist_sel),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wdata(mbist_wdata)
  );

  assign mbist_rdata = rd_data;

endmodule
