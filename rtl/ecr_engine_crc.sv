// CRC-32C of each landed segment, 256 bits a cycle. The word's own contribution is computed from
// zero state in two stages (four 64-bit partial sums, then their XOR); a third stage advances the
// running CRC of the word's (set, position) and a fourth compares the final value at word 7.
module ecr_engine_crc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         word_set,
  input  logic [3:0]   word_pos,
  input  logic [2:0]   word_index,
  input  logic [31:0]  word_crc,

  input  logic         clear_valid,
  input  logic         clear_set,

  output logic         evt_land_valid,
  output logic         evt_land_set,
  output logic [3:0]   evt_land_pos,
  output logic         evt_land_crc_ok
);

  import ecr_pkg::CRC32C_POLY_REFLECTED;

  // state after shifting in the bits of data, LSB of byte 0 first
  function automatic logic [31:0] crc_shift(logic [31:0] state, logic [255:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 256; i++) begin
      if (next[0] ^ data[i]) begin
        next = (next >> 1) ^ CRC32C_POLY_REFLECTED;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // data matrix: bit i of the contribution is the parity of data & DATA_MASK[i]
  function automatic logic [31:0][255:0] data_masks();
    logic [31:0][255:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < 256; j++) begin
      column = crc_shift(32'd0, 256'd1 << j);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  // state matrix: the effect of 256 zero bits on the running CRC
  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_shift(32'd1 << j, 256'd0);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][255:0] DATA_MASK = data_masks();
  localparam logic [31:0][31:0] STATE_MASK = state_masks();

  // stage 1: partial sums per 64-bit quarter
  logic              s1_valid_q;
  logic              s1_set_q;
  logic [3:0]        s1_pos_q;
  logic [2:0]        s1_word_q;
  logic [31:0]       s1_crc_q;
  logic [3:0][31:0]  s1_partial_q;
  logic [3:0][31:0]  partial;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 32; i++) begin
        partial[q][i] = ^(word_data[64*q +: 64] & DATA_MASK[i][64*q +: 64]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= word_valid & ~(clear_valid & clear_set == word_set);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      s1_set_q <= word_set;
      s1_pos_q <= word_pos;
      s1_word_q <= word_index;
      s1_crc_q <= word_crc;
      s1_partial_q <= partial;
    end
  end

  // stage 2: word contribution, and the running CRC entry as a one-hot select
  logic        s2_valid_q;
  logic        s2_set_q;
  logic [3:0]  s2_pos_q;
  logic [2:0]  s2_word_q;
  logic [31:0] s2_crc_q;
  logic [31:0] s2_sum_q;
  logic [23:0] s2_entry_q;
  logic [23:0] s1_entry;

  always_comb begin
    for (int e = 0; e < 24; e++) begin
      s1_entry[e] = (e >= 12) == s1_set_q && 4'(e % 12) == s1_pos_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q & ~(clear_valid & clear_set == s1_set_q);
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q) begin
      s2_set_q <= s1_set_q;
      s2_pos_q <= s1_pos_q;
      s2_word_q <= s1_word_q;
      s2_crc_q <= s1_crc_q;
      s2_sum_q <= s1_partial_q[0] ^ s1_partial_q[1] ^ s1_partial_q[2] ^ s1_partial_q[3];
      s2_entry_q <= s1_entry;
    end
  end

  // stage 3: running CRC per (set, position)
  logic [31:0] running_q [24];
  logic [31:0] old_state;
  logic [31:0] new_state;
  logic [31:0] first_state;
  logic [31:0] next_state;
  logic        s3_valid_q;
  logic        s3_set_q;
  logic [3:0]  s3_pos_q;
  logic [31:0] s3_crc_q;
  logic [31:0] s3_final_q;

  localparam logic [31:0] INIT_STEP = crc_shift(32'hFFFF_FFFF, 256'd0);

  // Word 0 starts from the initial value, whose step is a constant, so the entry read and the
  // state matrix stay off that path.
  always_comb begin
    old_state = '0;
    for (int e = 0; e < 24; e++) begin
      old_state = old_state | (s2_entry_q[e] ? running_q[e] : 32'd0);
    end
    for (int i = 0; i < 32; i++) begin
      next_state[i] = ^(old_state & STATE_MASK[i]);
    end
    first_state = INIT_STEP ^ s2_sum_q;
    new_state = (s2_word_q == 3'd0) ? first_state : (next_state ^ s2_sum_q);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 24; e++) begin
      if (s2_valid_q && s2_entry_q[e]) begin
        running_q[e] <= new_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q & (s2_word_q == 3'd7) & ~(clear_valid & clear_set == s2_set_q);
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q && s2_word_q == 3'd7) begin
      s3_set_q <= s2_set_q;
      s3_pos_q <= s2_pos_q;
      s3_crc_q <= s2_crc_q;
      s3_final_q <= ~new_state;
    end
  end

  // stage 4: compare and event
  logic       evt_valid_q;
  logic       evt_set_q;
  logic [3:0] evt_pos_q;
  logic       evt_ok_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid_q <= 1'b0;
    end else begin
      evt_valid_q <= s3_valid_q & ~(clear_valid & clear_set == s3_set_q);
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid_q) begin
      evt_set_q <= s3_set_q;
      evt_pos_q <= s3_pos_q;
      evt_ok_q <= s3_final_q == s3_crc_q;
    end
  end

  assign evt_land_valid = evt_valid_q;
  assign evt_land_set = evt_set_q;
  assign evt_land_pos = evt_pos_q;
  assign evt_land_crc_ok = evt_ok_q;

endmodule
