// Job port and decode read sequencer. COEF ops fill the coefficient staging register an eighth at a
// time, and CLAIM, CLEAR and DECODE pass through one pending register. A DECODE moves from there into
// the active register, with the staged coefficients, once the job ahead of it has made its last read
// and an output set is free. The sequencer walks the set word-major, one read attempt a cycle (every
// other cycle at 16 byte columns), and skips a cycle after a miss so that the queued write can use
// the bank.
module ecr_engine_jobs #(
  parameter int BYTE_COLUMNS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_op,
  input  logic         job_set,
  input  logic [3:0]   job_rows,
  input  logic [14:0]  job_owner,
  input  logic [47:0]  job_coef,

  output logic         claim_valid,
  output logic         clear_valid,
  output logic         op_set,
  output logic [14:0]  op_owner,

  output logic         rd_attempt,
  output logic [1:0]   rd_bank,
  output logic [5:0]   rd_addr,
  input  logic         rd_fire,

  input  logic [1:0]   outset_free,
  output logic         start_valid,
  output logic         start_outset,
  output logic         start_set,
  output logic [3:0]   start_rows,

  output logic         mac_valid,
  output logic [31:0]  mac_coef,
  output logic         mac_first,
  output logic         mac_last,
  output logic [2:0]   mac_word,
  output logic         mac_outset,
  output logic         busy
);

  import ecr_pkg::OP_DECODE;
  import ecr_pkg::OP_CLAIM;
  import ecr_pkg::OP_CLEAR;

  localparam logic [1:0] OP_COEF = 2'd3;

  localparam bit SPACED = (BYTE_COLUMNS == 16);

  // bank map of the landing buffer: bank (s mod 3 + w) mod 3, address 32k + 8(s div 3) + w
  function automatic logic [1:0] bank_of(logic [3:0] pos, logic [2:0] word);
    logic [2:0] sum;
    sum = 3'(pos % 4'd3) + 3'(word % 3'd3);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  logic job_take;
  logic coef_take;
  logic op_take;

  assign job_take = job_valid & job_ready;
  assign coef_take = job_take & (job_op == OP_COEF);
  assign op_take = job_take & (job_op != OP_COEF);

  // coefficient staging, one eighth per COEF, restarted by every DECODE
  logic [383:0] stage_coef_q;
  logic [2:0]   stage_part_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_part_q <= '0;
    end else if (coef_take) begin
      stage_part_q <= stage_part_q + 3'd1;
    end else if (op_take && job_op == OP_DECODE) begin
      stage_part_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (coef_take && stage_part_q == 3'(i)) begin
        stage_coef_q[48*i +: 48] <= job_coef;
      end
    end
  end

  // pending register
  logic         pend_valid_q;
  logic [1:0]   pend_op_q;
  logic         pend_set_q;
  logic [3:0]   pend_rows_q;
  logic [14:0]  pend_owner_q;
  logic         pend_decode;
  logic         pend_hold;
  logic         pend_leave;
  logic         clear_hold;
  logic         take;

  // Jobs are refused until the cycle after reset, so none is lost to the reset register.
  logic out_of_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_of_reset_q <= 1'b0;
    end else begin
      out_of_reset_q <= 1'b1;
    end
  end

  // A CLEAR would wipe valid bits that the active decode has yet to read, so it stays pending, with
  // the port closed behind it, until that decode has read its last word. A DECODE keeps the port
  // closed while it waits, so the staging register holds its coefficients until it starts.
  assign pend_decode = pend_valid_q & (pend_op_q == OP_DECODE);
  assign pend_hold = pend_decode | (pend_valid_q & (pend_op_q == OP_CLEAR) & clear_hold);
  assign job_ready = out_of_reset_q & ~pend_hold;

  // active job and sequencer
  logic         act_valid_q;
  logic         act_set_q;
  logic         act_outset_q;
  logic [383:0] act_coef_q;
  logic [3:0]   pos_q;
  logic [2:0]   word_q;
  logic [1:0]   bank_q;
  logic [1:0]   group_q;
  logic [3:0]   next_pos;
  logic [2:0]   next_word;
  logic         attempt_q;
  logic         alloc_q;
  logic         last_read;
  logic         act_done;
  logic         act_next;

  assign last_read = (pos_q == 4'd11) & (word_q == 3'd7);
  assign next_pos = (pos_q == 4'd11) ? 4'd0 : pos_q + 4'd1;
  assign next_word = (pos_q == 4'd11) ? word_q + 3'd1 : word_q;
  assign act_done = ~act_valid_q | (rd_fire & last_read);
  assign take = pend_decode & act_done & outset_free[alloc_q];
  assign act_next = take | (act_valid_q & ~(rd_fire & last_read));
  assign clear_hold = act_valid_q & (act_set_q == pend_set_q);
  assign pend_leave = take | claim_valid | clear_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
    end else if (op_take) begin
      pend_valid_q <= 1'b1;
    end else if (pend_leave) begin
      pend_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_take) begin
      pend_op_q <= job_op;
      pend_set_q <= job_set;
      pend_rows_q <= job_rows;
      pend_owner_q <= job_owner;
    end
  end

  // owner operations
  assign claim_valid = pend_valid_q & (pend_op_q == OP_CLAIM);
  assign clear_valid = pend_valid_q & (pend_op_q == OP_CLEAR) & ~clear_hold;
  assign op_set = pend_set_q;
  assign op_owner = pend_owner_q;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= 1'b0;
      attempt_q <= 1'b0;
      alloc_q <= 1'b0;
      pos_q <= '0;
      word_q <= '0;
      bank_q <= '0;
      group_q <= '0;
    end else begin
      act_valid_q <= act_next;
      if (SPACED) begin
        attempt_q <= act_next & ~attempt_q;
      end else begin
        attempt_q <= act_next & (~attempt_q | rd_fire);
      end
      if (take) begin
        alloc_q <= ~alloc_q;
      end
      // The next read's bank and address group are registered, so the landing buffer's retire
      // choice starts from flops.
      if (rd_fire) begin
        pos_q <= next_pos;
        word_q <= next_word;
        bank_q <= bank_of(next_pos, next_word);
        group_q <= 2'(next_pos / 4'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      act_set_q <= pend_set_q;
      act_outset_q <= alloc_q;
      act_coef_q <= stage_coef_q;
    end
  end

  assign rd_attempt = attempt_q;
  assign rd_bank = bank_q;
  assign rd_addr = {act_set_q, group_q, word_q};

  assign start_valid = take;
  assign start_outset = alloc_q;
  assign start_set = pend_set_q;
  assign start_rows = pend_rows_q;

  // coefficients of the survivor being read, one byte per row
  logic [31:0] coef_now;

  always_comb begin
    coef_now = '0;
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < 12; p++) begin
        coef_now[8*r +: 8] = coef_now[8*r +: 8] | ((pos_q == 4'(p)) ? act_coef_q[8*(12*r + p) +: 8] : 8'd0);
      end
    end
  end

  // read pipeline, aligned with the landing buffer's read word
  logic        r1_valid_q;
  logic [31:0] r1_coef_q;
  logic        r1_first_q;
  logic        r1_last_q;
  logic [2:0]  r1_word_q;
  logic        r1_outset_q;
  logic        r2_valid_q;
  logic [31:0] r2_coef_q;
  logic        r2_first_q;
  logic        r2_last_q;
  logic [2:0]  r2_word_q;
  logic        r2_outset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid_q <= 1'b0;
      r2_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= rd_fire;
      r2_valid_q <= r1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_fire) begin
      r1_coef_q <= coef_now;
      r1_first_q <= pos_q == 4'd0;
      r1_last_q <= pos_q == 4'd11;
      r1_word_q <= word_q;
      r1_outset_q <= act_outset_q;
    end
    if (r1_valid_q) begin
      r2_coef_q <= r1_coef_q;
      r2_first_q <= r1_first_q;
      r2_last_q <= r1_last_q;
      r2_word_q <= r1_word_q;
      r2_outset_q <= r1_outset_q;
    end
  end

  assign mac_valid = r2_valid_q;
  assign mac_coef = r2_coef_q;
  assign mac_first = r2_first_q;
  assign mac_last = r2_last_q;
  assign mac_word = r2_word_q;
  assign mac_outset = r2_outset_q;

  assign busy = act_valid_q | r1_valid_q | r2_valid_q;

endmodule
