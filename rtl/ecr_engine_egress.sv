// Egress lane. Decoded output sets leave in decode order: for each requested row ascending,
// words 0 to 7, each as two 128-bit beats. Words are read from the output buffer into a
// two-word queue, with at most two words queued or in flight, and the beat register drives the
// port directly.
module ecr_engine_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   outset_ready,
  input  logic [1:0]   outset_set,
  input  logic [1:0][3:0] outset_rows,
  output logic         done_valid,
  output logic         done_outset,

  output logic         rd_req,
  output logic [5:0]   rd_addr,
  input  logic         rd_grant,
  input  logic [255:0] rd_data,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic         egr_set,
  output logic [1:0]   egr_row,
  output logic [2:0]   egr_word,
  output logic         egr_half,
  output logic         egr_last
);

  typedef struct packed {
    logic       outset;
    logic       set;
    logic [1:0] row;
    logic [2:0] word;
    logic       last;
  } beat_info_t;

  // beat register
  logic       out_valid_q;
  logic       half_q;
  beat_info_t out_info_q;
  logic [127:0] out_data_q;
  logic       load;

  // read issue
  logic       ptr_q;
  logic       issuing_q;
  logic [1:0] row_q;
  logic [2:0] word_q;
  logic [3:0] rows;
  logic [3:0] higher_rows;
  logic       more_rows;
  logic [1:0] next_row;
  logic [1:0] first_row;
  logic       begin_job;
  logic       skip_job;
  logic       issue_last;

  assign rows = outset_rows[ptr_q];
  assign first_row = rows[0] ? 2'd0 : rows[1] ? 2'd1 : rows[2] ? 2'd2 : 2'd3;
  assign higher_rows = rows & ~((4'd2 << row_q) - 4'd1);
  assign more_rows = |higher_rows;
  assign next_row = higher_rows[1] ? 2'd1 : higher_rows[2] ? 2'd2 : 2'd3;
  assign begin_job = ~issuing_q & outset_ready[ptr_q] & (rows != 4'd0);
  // A job with no rows ends without beats; it waits while another job's last beat is on the port.
  assign skip_job = ~issuing_q & outset_ready[ptr_q] & (rows == 4'd0) & ~(out_valid_q & out_info_q.last);
  assign issue_last = (word_q == 3'd7) & ~more_rows;

  // queued words
  logic [1:0]       fifo_count_q;
  logic [255:0]     fifo_data_q [2];
  beat_info_t       fifo_info_q [2];
  logic             inflight_q;
  beat_info_t       inflight_info_q;
  logic             push;
  logic             pop;

  assign rd_req = issuing_q & ((2'(fifo_count_q) + 2'(inflight_q)) < 2'd2);
  assign rd_addr = {ptr_q, row_q, word_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_q <= 1'b0;
      issuing_q <= 1'b0;
      row_q <= 2'd0;
      word_q <= 3'd0;
    end else if (begin_job) begin
      issuing_q <= 1'b1;
      row_q <= first_row;
      word_q <= 3'd0;
    end else if (skip_job) begin
      ptr_q <= ~ptr_q;
    end else if (rd_grant) begin
      word_q <= word_q + 3'd1;
      if (word_q == 3'd7) begin
        row_q <= next_row;
        if (!more_rows) begin
          issuing_q <= 1'b0;
          ptr_q <= ~ptr_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= 1'b0;
    end else begin
      inflight_q <= rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_grant) begin
      inflight_info_q <= '{outset: ptr_q, set: outset_set[ptr_q], row: row_q, word: word_q,
                           last: issue_last};
    end
  end

  assign load = (fifo_count_q != 2'd0) & (~out_valid_q | egr_ready);
  assign pop = load & half_q;
  assign push = inflight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count_q <= 2'd0;
    end else begin
      fifo_count_q <= fifo_count_q + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fifo_data_q[0] <= fifo_data_q[1];
      fifo_info_q[0] <= fifo_info_q[1];
    end
    if (push) begin
      if (fifo_count_q == 2'd0 || (fifo_count_q == 2'd1 && pop)) begin
        fifo_data_q[0] <= rd_data;
        fifo_info_q[0] <= inflight_info_q;
      end else begin
        fifo_data_q[1] <= rd_data;
        fifo_info_q[1] <= inflight_info_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      half_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
      half_q <= ~half_q;
    end else if (egr_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_info_q <= fifo_info_q[0];
      out_data_q <= half_q ? fifo_data_q[0][255:128] : fifo_data_q[0][127:0];
    end
  end

  logic out_half_q;

  always_ff @(posedge clk) begin
    if (load) begin
      out_half_q <= half_q;
    end
  end

  assign egr_valid = out_valid_q;
  assign egr_data = out_data_q;
  assign egr_set = out_info_q.set;
  assign egr_row = out_info_q.row;
  assign egr_word = out_info_q.word;
  assign egr_half = out_half_q;
  assign egr_last = out_info_q.last & out_half_q;

  assign done_valid = (out_valid_q & egr_ready & out_info_q.last & out_half_q) | skip_job;
  assign done_outset = skip_job ? ptr_q : out_info_q.outset;

endmodule
