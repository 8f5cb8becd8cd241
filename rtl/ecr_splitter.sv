// Parent read splitter. A descriptor takes a slot from the context bank that the decide write stage
// leaves free in the next cycle, writes the slot's context there and queues the parent read. The head
// of the queue offers one original read a cycle to the request arbiter, or a malformed descriptor's
// record to the record queue. A slot is still issuing while its parent read is in the queue.
module ecr_splitter (
  input  logic         clk,
  input  logic         rst_sync_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  // bits [127:56] are reserved and ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] desc_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         accept_enable,
  output logic         taking,

  // bank of the context write in the next cycle
  input  logic         write_bank_valid,
  input  logic         write_bank,

  // free slots
  input  logic [1:0]   free_empty,
  input  logic [7:0]   free_head0,
  input  logic [7:0]   free_head1,
  output logic [1:0]   free_pop,
  input  logic [7:0]   free_count0,
  input  logic [7:0]   free_count1,

  // slot set-up
  output logic         alloc_valid,
  output logic [7:0]   alloc_slot,
  output logic [255:0] alloc_select,
  output logic [15:0]  alloc_parent,
  input  logic [1:0]   alloc_gen,
  output logic [63:0]  alloc_context,

  // original reads
  output logic         read_valid,
  output logic [127:0] read_data,
  input  logic         read_grant,

  // a slot still has original reads to issue
  input  logic [7:0]   lookup_slot,
  output logic         lookup_issuing,

  // malformed descriptors
  output logic         record_valid,
  output logic [63:0]  record_data,
  input  logic         record_grant
);

  import ecr_pkg::*;

  localparam int DEPTH = 8;

  typedef struct packed {
    logic        malformed;
    logic [7:0]  slot;
    logic [1:0]  gen;
    logic [23:0] handle;
    logic [3:0]  first;
    logic [3:0]  last;
    logic [3:0]  segment;
    logic [3:0]  segment_count;
    logic [15:0] parent;
  } entry_t;

  // descriptor fields
  logic [23:0] desc_handle;
  logic [3:0]  desc_first;
  logic [3:0]  desc_last;
  logic [3:0]  desc_segment;
  logic [3:0]  desc_segment_count;
  logic [15:0] desc_parent;
  logic        desc_malformed;

  assign desc_handle = desc_data[23:0];
  assign desc_first = desc_data[27:24];
  assign desc_last = desc_data[31:28];
  assign desc_segment = desc_data[35:32];
  assign desc_segment_count = desc_data[39:36];
  assign desc_parent = desc_data[55:40];
  assign desc_malformed = (desc_last < desc_first) | (desc_last > 4'd11)
                          | (({1'b0, desc_segment} + {1'b0, desc_segment_count}) > 5'd15);

  // bank choice
  logic       bank_ok;
  logic       bank_pick;
  logic [3:0] queue_count;
  logic       stage_valid_q;
  logic       accept;

  // The fuller bank is preferred. The comparison is a cycle old, so it can name a bank that has just
  // run empty, and the other bank is taken then.
  logic fuller_bank_q;

  always_ff @(posedge clk) begin
    fuller_bank_q <= ~ecr_tracker_pkg::at_least({24'd0, free_count0}, {24'd0, free_count1});
  end

  always_comb begin
    if (write_bank_valid) begin
      bank_pick = ~write_bank;
      bank_ok = ~free_empty[~write_bank];
    end else begin
      bank_pick = free_empty[fuller_bank_q] ? ~fuller_bank_q : fuller_bank_q;
      bank_ok = ~(free_empty[0] & free_empty[1]);
    end
  end

  assign desc_ready = accept_enable & bank_ok & ({1'b0, queue_count} + {4'd0, stage_valid_q} < 5'(DEPTH));
  assign accept = desc_valid & desc_ready;

  // A descriptor in the cycle of its accept or in the stage register holds a slot already.
  assign taking = accept | stage_valid_q;
  assign free_pop[0] = accept & ~desc_malformed & ~bank_pick;
  assign free_pop[1] = accept & ~desc_malformed & bank_pick;

  // descriptor stage
  typedef struct packed {
    logic        malformed;
    logic [7:0]  slot;
    logic [23:0] handle;
    logic [3:0]  first;
    logic [3:0]  last;
    logic [3:0]  segment;
    logic [3:0]  segment_count;
    logic [15:0] parent;
  } stage_t;

  stage_t stage_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= accept;
    end
  end

  // the slot is also kept one-hot, which writes the slot's flops without a decoder
  always_ff @(posedge clk) begin
    if (accept) begin
      alloc_select <= 256'd1 << (bank_pick ? free_head1 : free_head0);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_q.malformed <= desc_malformed;
      stage_q.slot <= bank_pick ? free_head1 : free_head0;
      stage_q.handle <= desc_handle;
      stage_q.first <= desc_first;
      stage_q.last <= desc_last;
      stage_q.segment <= desc_segment;
      stage_q.segment_count <= desc_segment_count;
      stage_q.parent <= desc_parent;
    end
  end

  // slot set-up and context write, one cycle after the accept
  assign alloc_valid = stage_valid_q & ~stage_q.malformed;
  assign alloc_slot = stage_q.slot;
  assign alloc_parent = stage_q.parent;

  // shards outside the range start as arrived
  logic [11:0] outside;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      outside[i] = (4'(i) < stage_q.first) | (4'(i) > stage_q.last);
    end
  end

  assign alloc_context = {stage_q.segment_count, stage_q.segment, stage_q.handle, 16'd0, 4'd0, outside};

  // parent read queue
  entry_t     queue_q [DEPTH];
  logic [2:0] read_ptr_q;
  logic [2:0] write_ptr_q;
  entry_t     head;
  logic       head_valid;
  logic       pop;
  logic [3:0] offset_q;
  logic [3:0] shard;
  logic       last_read;

  assign head = queue_q[read_ptr_q];
  assign head_valid = (queue_count != 4'd0);
  assign shard = head.first + offset_q;
  assign last_read = (shard == head.last);
  assign pop = head.malformed ? (head_valid & record_grant) : (head_valid & read_grant & last_read);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      queue_count <= '0;
      offset_q <= '0;
    end else begin
      if (stage_valid_q) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      queue_count <= queue_count + {3'd0, stage_valid_q} - {3'd0, pop};
      if (pop) begin
        offset_q <= '0;
      end else if (head_valid & ~head.malformed & read_grant) begin
        offset_q <= offset_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      queue_q[write_ptr_q] <= '{
        malformed: stage_q.malformed,
        slot: stage_q.slot,
        gen: alloc_gen,
        handle: stage_q.handle,
        first: stage_q.first,
        last: stage_q.last,
        segment: stage_q.segment,
        segment_count: stage_q.segment_count,
        parent: stage_q.parent
      };
    end
  end

  // original read of the head
  logic [31:0] tag;

  assign tag = {4'd0, 8'd0, KIND_ORIGINAL, head.segment, shard, head.gen, head.slot};
  assign read_valid = head_valid & ~head.malformed;
  assign read_data = {60'd0, head.segment_count, head.segment, shard, head.handle, tag};

  // slots with an entry in the queue
  always_comb begin
    lookup_issuing = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      logic [2:0] age;
      age = 3'(i) - read_ptr_q;
      if (({1'b0, age} < queue_count) & ~queue_q[i].malformed & (queue_q[i].slot == lookup_slot)) begin
        lookup_issuing = 1'b1;
      end
    end
  end

  // malformed descriptor record
  assign record_valid = head_valid & head.malformed;
  assign record_data = {45'd0, REC_MALFORMED, head.parent};

endmodule
