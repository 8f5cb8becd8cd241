// MAC array: 4 erasure rows x BYTE_COLUMNS byte columns of GF(2^8) multiply-accumulate. The four
// coefficients of the survivor being read are expanded into their products by x^0..x^7 and
// registered in one copy per group of eight columns; a column then multiplies with an AND-XOR
// tree only. At 16 columns each word takes two cycles, low half first. After position 11 of a
// word the four rows move to the result register for the output buffer. The expanded
// coefficients, accumulators and result run on the gated clock.
module ecr_engine_mac #(
  parameter int BYTE_COLUMNS = 32
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [31:0]  in_coef,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [2:0]   in_word,
  input  logic         in_outset,
  input  logic [255:0] in_data,

  output logic         res_valid,
  output logic [2:0]   res_word,
  output logic         res_outset,
  output logic [3:0][255:0] res_data,
  output logic         busy
);

  import ecr_pkg::GF_POLY;

  localparam int PARTS = 32 / BYTE_COLUMNS;
  localparam int COPIES = BYTE_COLUMNS / 8;

  // products c * x^i as XOR masks over the bits of c
  function automatic logic [7:0][7:0][7:0] power_masks();
    logic [7:0][7:0][7:0] masks;
    logic [7:0] value;
    masks = '0;
    for (int j = 0; j < 8; j++) begin
      value = 8'd1 << j;
      for (int i = 0; i < 8; i++) begin
        for (int b = 0; b < 8; b++) begin
          masks[i][b][j] = value[b];
        end
        value = value[7] ? ((value << 1) ^ GF_POLY[7:0]) : (value << 1);
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][7:0][7:0] POWER_MASK = power_masks();

  function automatic logic [7:0][7:0] expand(logic [7:0] coef);
    logic [7:0][7:0] powers;
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 8; b++) begin
        powers[i][b] = ^(coef & POWER_MASK[i][b]);
      end
    end
    return powers;
  endfunction

  function automatic logic [7:0] multiply(logic [7:0] data, logic [7:0][7:0] powers);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (data[i] ? powers[i] : 8'd0);
    end
    return product;
  endfunction

  // MAC stage control
  logic                     stage_valid_q;
  logic [$clog2(PARTS+1)-1:0] stage_part_q;
  logic                     stage_first_q;
  logic                     stage_last_q;
  logic [2:0]               stage_word_q;
  logic                     stage_outset_q;
  logic                     stage_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_part_q <= '0;
    end else if (in_valid) begin
      stage_valid_q <= 1'b1;
      stage_part_q <= '0;
    end else if (stage_valid_q && int'(stage_part_q) + 1 < PARTS) begin
      stage_part_q <= stage_part_q + 1'b1;
    end else begin
      stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_first_q <= in_first;
      stage_last_q <= in_last;
      stage_word_q <= in_word;
      stage_outset_q <= in_outset;
    end
  end

  assign stage_final = stage_valid_q & stage_last_q & (int'(stage_part_q) == PARTS - 1);

  // expanded coefficients, one copy per group of eight columns
  logic [COPIES-1:0][3:0][7:0][7:0] powers_q;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      for (int c = 0; c < COPIES; c++) begin
        for (int r = 0; r < 4; r++) begin
          powers_q[c][r] <= expand(in_coef[8*r +: 8]);
        end
      end
    end
  end

  // accumulators
  logic [3:0][31:0][7:0] acc_q;
  logic [3:0][31:0][7:0] acc_next;

  always_comb begin
    acc_next = acc_q;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < BYTE_COLUMNS; c++) begin
        int j;
        j = (PARTS > 1 ? int'(stage_part_q) : 0) * BYTE_COLUMNS + c;
        acc_next[r][j] = (stage_first_q ? 8'd0 : acc_q[r][j])
                         ^ multiply(in_data[8*j +: 8], powers_q[c / 8][r]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid_q) begin
      acc_q <= acc_next;
    end
  end

  // result
  logic [3:0][255:0] result_q;
  logic              res_valid_q;
  logic [2:0]        res_word_q;
  logic              res_outset_q;

  always_ff @(posedge gated_clk) begin
    if (stage_final) begin
      result_q <= acc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= stage_final;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_final) begin
      res_word_q <= stage_word_q;
      res_outset_q <= stage_outset_q;
    end
  end

  assign res_valid = res_valid_q;
  assign res_word = res_word_q;
  assign res_outset = res_outset_q;
  assign res_data = result_q;
  assign busy = stage_valid_q;

endmodule
