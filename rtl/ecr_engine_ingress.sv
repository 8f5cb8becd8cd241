// Ingress port registers and landing-set owner check. Each accepted word is registered once, then
// compared with the owner of its landing set; words of a foreign or cleared owner are dropped there.
// The ready flag is registered, so it counts every word that may still be on its way to the queue.
module ecr_engine_ingress #(
  parameter int QUEUE_SLOTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_set,
  input  logic [3:0]   ing_pos,
  input  logic [2:0]   ing_word,
  input  logic [31:0]  ing_crc,
  input  logic [14:0]  ing_owner,

  input  logic         claim_valid,
  input  logic         clear_valid,
  input  logic         op_set,
  input  logic [14:0]  op_owner,

  input  logic [$clog2(QUEUE_SLOTS+1)-1:0] queue_used,

  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         word_set,
  output logic [3:0]   word_pos,
  output logic [2:0]   word_index,
  output logic [31:0]  word_crc,
  output logic [1:0]   word_bank,
  output logic [5:0]   word_addr
);

  // bank map of the landing buffer: bank (s mod 3 + w) mod 3, address 32k + 8(s div 3) + w
  function automatic logic [1:0] bank_of(logic [3:0] pos, logic [2:0] word);
    logic [2:0] sum;
    sum = 3'(pos % 4'd3) + 3'(word % 3'd3);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  logic         port_valid_q;
  logic [255:0] port_data_q;
  logic         port_set_q;
  logic [3:0]   port_pos_q;
  logic [2:0]   port_word_q;
  logic [31:0]  port_crc_q;
  logic [14:0]  port_owner_q;
  logic [1:0]   port_bank_q;
  logic [5:0]   port_addr_q;
  logic         ready_q;
  logic [14:0]  owner_q [2];
  logic [1:0]   owner_valid_q;
  logic         accept;
  logic         owner_match;
  logic [$clog2(QUEUE_SLOTS+1)+1:0] committed;

  assign accept = ing_valid & ready_q;
  assign ing_ready = ready_q;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_data_q <= ing_data;
      port_set_q <= ing_set;
      port_pos_q <= ing_pos;
      port_word_q <= ing_word;
      port_crc_q <= ing_crc;
      port_owner_q <= ing_owner;
      port_bank_q <= bank_of(ing_pos, ing_word);
      port_addr_q <= {ing_set, 2'(ing_pos / 4'd3), ing_word};
    end
  end

  // ready for the next cycle
  assign committed = ($clog2(QUEUE_SLOTS+1)+2)'(queue_used) + ($clog2(QUEUE_SLOTS+1)+2)'(port_valid_q)
                     + ($clog2(QUEUE_SLOTS+1)+2)'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= committed <= ($clog2(QUEUE_SLOTS+1)+2)'(QUEUE_SLOTS - 1);
    end
  end

  // owner table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid_q <= 2'b00;
    end else if (claim_valid) begin
      owner_valid_q[op_set] <= 1'b1;
    end else if (clear_valid) begin
      owner_valid_q[op_set] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_valid) begin
      owner_q[op_set] <= op_owner;
    end
  end

  // owner check
  assign owner_match = owner_valid_q[port_set_q] && owner_q[port_set_q] == port_owner_q;

  // A word checked in the cycle of a CLEAR of its set would land after the clear, so it is dropped.
  assign word_valid = port_valid_q & owner_match & ~(clear_valid & op_set == port_set_q);
  assign word_data = port_data_q;
  assign word_set = port_set_q;
  assign word_pos = port_pos_q;
  assign word_index = port_word_q;
  assign word_crc = port_crc_q;
  assign word_bank = port_bank_q;
  assign word_addr = port_addr_q;

endmodule
