// Types and codes shared by the tracker's submodules
package ecr_tracker_pkg;

  // slot states
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_OPEN = 2'd1;
  localparam logic [1:0] SLOT_QUIET = 2'd2;
  localparam logic [1:0] SLOT_DRAIN = 2'd3;

  // internal events that enter the decide pipeline in cycles without a completion
  localparam logic [2:0] EVENT_CRC = 3'd1;
  localparam logic [2:0] EVENT_COMMIT = 3'd2;
  localparam logic [2:0] EVENT_DONE = 3'd3;
  localparam logic [2:0] EVENT_TIMEOUT = 3'd4;
  localparam logic [2:0] EVENT_ABANDON = 3'd5;
  localparam logic [2:0] EVENT_WANT = 3'd6;
  localparam logic [2:0] EVENT_RECORD = 3'd7;

  // protocol state of a slot, written by the decide stage. Slots without an entry in the degraded
  // table read all fields as 0, except record_sent, which follows the slot state.
  typedef struct packed {
    logic        record_sent;
    logic        quarantine;
    logic [7:0]  used;
    logic        want_quiet;
    logic        misses;
    logic        timed_out;
    logic [11:0] committed;
    logic [4:0]  segment;
    logic        attempt;
    logic [2:0]  jobs;
    logic        want;
    logic        error_pending;
    logic [2:0]  status;
    logic        record_wanted;
    logic        has_set;
    logic [2:0]  set_index;
  } slot_fields_t;

  // an operation of the decide pipeline: a completion (kind 0) or an internal event
  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  slot;
    logic [1:0]  gen;
    logic [3:0]  shard;
    logic [3:0]  segment;
    logic [1:0]  read_kind;
    logic [2:0]  index;
    logic [3:0]  pos;
    logic        attempt;
    logic        ok;
    logic        quiet_passed;
    logic [4:0]  count;
  } operation_t;

  // Context word of a slot. Shards outside the parent's range start as arrived, so the range needs
  // no flops of its own.
  typedef struct packed {
    logic [3:0]  segment_count;
    logic [3:0]  segment;
    logic [23:0] handle;
    logic [15:0] error;
    logic [2:0]  spare;
    logic        timed_out;
    logic [11:0] arrival;
  } context_t;

  // Lowest set bit of a vector of up to 256 bits, as a tree of 2:1 choices, so the depth grows with
  // the logarithm of the width. Returns {found, index}.
  function automatic logic [8:0] lowest_set(input logic [255:0] bits);
    logic       found [9][256];
    logic [7:0] index [9][256];
    for (int i = 0; i < 256; i++) begin
      found[0][i] = bits[i];
      index[0][i] = '0;
    end
    for (int k = 1; k < 9; k++) begin
      for (int i = 0; i < (256 >> k); i++) begin
        found[k][i] = found[k-1][2*i] | found[k-1][2*i+1];
        index[k][i] = found[k-1][2*i] ? index[k-1][2*i] : (index[k-1][2*i+1] | (8'd1 << (k-1)));
      end
      for (int i = (256 >> k); i < 256; i++) begin
        found[k][i] = 1'b0;
        index[k][i] = '0;
      end
    end
    return {found[8][0], index[8][0]};
  endfunction

  // First set bit at or after a pointer, wrapping, in a vector of 16 bits. Returns {found, index}.
  function automatic logic [4:0] next_set_16(input logic [15:0] bits, input logic [3:0] pointer);
    logic [31:0] doubled;
    logic [8:0]  pick;
    for (int j = 0; j < 16; j++) begin
      doubled[j] = bits[j] & (4'(j) >= pointer);
      doubled[16 + j] = bits[j];
    end
    pick = lowest_set({224'd0, doubled});
    return {pick[8], pick[3:0]};
  endfunction

  // Sum and carry out of a + b + carry_in with a parallel-prefix carry, so the depth grows with the
  // logarithm of the width. Narrower operands are zero-extended, and the carry out of a narrower
  // subtraction a + ~b + 1 comes through the upper ones of ~b, so it tells a >= b.
  function automatic logic [32:0] add_fast(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] sum_bits;
    sum_bits = a ^ b;
    generate_bits = a & b;
    propagate_bits = sum_bits;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int d = 1; d < 32; d = d * 2) begin
      for (int i = 31; i >= d; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-d]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-d];
      end
    end
    return {generate_bits[31], sum_bits ^ {generate_bits[30:0], carry_in}};
  endfunction

  // a >= b for unsigned values of up to 32 bits
  function automatic logic at_least(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] result;
    result = add_fast(a, ~b, 1'b1);
    return result[32];
  endfunction

endpackage
