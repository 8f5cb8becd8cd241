// Decide pipeline. Cycle 0 registers a completion, or an internal event when no completion comes,
// and reads the slot's context bank; cycle 1 registers the context and reads the slot's flops and
// degraded-table entry; cycle 2 applies the decide rules; cycle 3 writes the context back and hands
// commands to the landing-set table and the record queue. Operations on the same slot one or two
// cycles apart take the context, fields and table entry from the decide or the write register.
module ecr_tracker_pipe (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          quiet_active,

  input  logic          scpl_valid,
  input  logic [63:0]   scpl_data,
  output logic          cnt_stale_pulse,

  // internal events
  input  logic          set_event_valid,
  input  logic [2:0]    set_event_kind,
  input  logic [7:0]    set_event_slot,
  input  logic [2:0]    set_event_index,
  input  logic          set_event_attempt,
  input  logic [4:0]    set_event_count,
  input  logic [3:0]    set_event_shard,
  output logic          set_event_accept,
  input  logic          scan_event_valid,
  input  logic [2:0]    scan_event_kind,
  input  logic [7:0]    scan_event_slot,
  input  logic          scan_event_quiet,
  output logic          scan_event_accept,
  input  logic          want_event_valid,
  input  logic [7:0]    want_event_slot,
  output logic          want_event_accept,
  input  logic          issued_valid,
  input  logic [7:0]    issued_slot,
  input  logic [7:0]    issued_slot_copy,

  // context write of a new slot, in the bank the write stage leaves free
  output logic          write_bank_valid,
  output logic          write_bank,
  input  logic          alloc_valid,
  input  logic [7:0]    alloc_slot,
  input  logic [63:0]   alloc_context,

  // slot flops and the degraded table
  output logic [7:0]    slot_read,
  input  ecr_tracker_pkg::slot_fields_t slot_fields,
  input  logic          slot_entry_hit,
  input  logic [3:0]    slot_entry,
  input  logic [1:0]    slot_state,
  input  logic [1:0]    slot_gen,
  input  logic [15:0]   slot_parent,
  input  logic          slot_issuing,
  input  logic          entry_free,
  input  logic [3:0]    entry_free_index,
  output logic          decide_write,
  output logic [7:0]    decide_slot,
  output logic [255:0]  decide_select,
  output ecr_tracker_pkg::slot_fields_t decide_fields,
  output logic          decide_rearm,
  output logic          decide_recheck,
  output logic          decide_entry_write,
  output logic          decide_entry_alloc,
  output logic          decide_entry_hit,
  output logic [3:0]    decide_entry,
  output logic          retire_valid,
  output logic [7:0]    retire_slot,
  output logic          retire_survivor,
  output logic [3:0]    retire_entry,

  // landing-set table
  input  logic          alloc_set_valid,
  input  logic [2:0]    alloc_set_index,
  input  logic [127:0]  view_mask,
  input  logic [95:0]   view_landed,
  input  logic [63:0]   view_slot,
  input  logic [7:0]    view_parked,
  input  logic [7:0]    view_late,
  output logic          claim_valid,
  output logic [2:0]    claim_index,
  output logic [7:0]    claim_slot,
  output logic [1:0]    claim_gen,
  output logic [3:0]    claim_segment,
  output logic [3:0]    claim_segment_last,
  output logic [4:0]    claim_count,
  output logic          claim_attempt,
  output logic [15:0]   claim_mask,
  output logic [3:0]    claim_erased,
  output logic [23:0]   claim_handle,
  output logic [15:0]   claim_parent,
  output logic          release_valid,
  output logic [2:0]    release_index,
  output logic          release_drop,
  output logic          commit_valid,
  output logic [2:0]    commit_index,
  output logic [11:0]   commit_rows,
  output logic          commit_chain,
  output logic          retry_valid,
  output logic [2:0]    retry_index,

  // record queue
  input  logic [3:0]    record_count,
  output logic          record_valid,
  output logic [63:0]   record_data,

  // context banks under test
  input  logic [1:0]    regfile_mbist_enable,
  input  logic [1:0]    regfile_mbist_write,
  input  logic [13:0]   regfile_mbist_address,
  input  logic [127:0]  regfile_mbist_write_data,
  output logic [127:0]  regfile_mbist_read_data
);

  import ecr_pkg::*;
  import ecr_tracker_pkg::*;

  // decide register contents
  typedef struct packed {
    logic         write;
    logic [7:0]   slot;
    logic [255:0] select;
    logic [7:0]   set_select;
    context_t     context_word;
    slot_fields_t fields;
    logic         rearm;
    logic         recheck;
    logic         entry_write;
    logic         entry_alloc;
    logic         entry_hit;
    logic [3:0]   entry;
    logic         retire;
    logic         retire_survivor;
    logic         claim;
    logic [2:0]   claim_index;
    logic [1:0]   claim_gen;
    logic [3:0]   claim_segment;
    logic [3:0]   claim_segment_last;
    logic [4:0]   claim_count;
    logic         claim_attempt;
    logic [15:0]  claim_mask;
    logic [3:0]   claim_erased;
    logic [15:0]  claim_parent;
    logic         release_set;
    logic [2:0]   release_index;
    logic         release_drop;
    logic         commit;
    logic [2:0]   commit_index;
    logic [11:0]  commit_rows;
    logic         commit_chain;
    logic         retry;
    logic [2:0]   retry_index;
    logic         record;
    logic [63:0]  record_data;
  } decided_t;

  // cycle 0: port register
  logic       op0_valid_q;
  operation_t op0_q;
  logic       take_completion;
  logic       take_set_event;
  logic       take_scan_event;
  logic       take_want_event;

  // Completions are taken a cycle after the quiet time ends, from a flag of the pipeline's own,
  // which keeps the port's select off the quiet flag's wide fan-out. No read is out then.
  logic completions_open_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      completions_open_q <= 1'b0;
    end else begin
      completions_open_q <= ~quiet_active;
    end
  end

  assign take_completion = scpl_valid & completions_open_q;
  assign take_set_event = ~take_completion & set_event_valid;
  assign take_scan_event = ~take_completion & ~set_event_valid & scan_event_valid;
  assign take_want_event = ~take_completion & ~set_event_valid & ~scan_event_valid & want_event_valid;
  assign set_event_accept = take_set_event;
  assign want_event_accept = take_want_event;
  assign scan_event_accept = take_scan_event;

  logic       next_valid;
  logic [7:0] next_slot;

  assign next_valid = take_completion | take_set_event | take_scan_event | take_want_event;

  always_comb begin
    if (take_completion) begin
      next_slot = scpl_data[TAG_SLOT_LSB +: 8];
    end else if (take_set_event) begin
      next_slot = set_event_slot;
    end else if (take_scan_event) begin
      next_slot = scan_event_slot;
    end else begin
      next_slot = want_event_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      op0_valid_q <= 1'b0;
    end else begin
      op0_valid_q <= next_valid;
    end
  end

  // Copies of the slot numbers of cycles 0 to 2, for the bypass compares alone.
  logic [7:0] op0_compare_slot_q;
  logic [7:0] op1_compare_slot_q;
  logic [7:0] decided_compare_slot_q;

  always_ff @(posedge clk) begin
    if (next_valid) begin
      op0_compare_slot_q <= next_slot;
    end
    op1_compare_slot_q <= op0_compare_slot_q;
    decided_compare_slot_q <= op1_compare_slot_q;
  end

  always_ff @(posedge clk) begin
    if (take_completion) begin
      op0_q.kind <= 3'd0;
      op0_q.slot <= scpl_data[TAG_SLOT_LSB +: 8];
      op0_q.gen <= scpl_data[TAG_GEN_LSB +: 2];
      op0_q.shard <= scpl_data[TAG_SHARD_LSB +: 4];
      op0_q.segment <= scpl_data[TAG_SEGMENT_LSB +: 4];
      op0_q.read_kind <= scpl_data[TAG_KIND_LSB +: 2];
      op0_q.index <= {scpl_data[TAG_ENGINE_LSB +: 2], scpl_data[TAG_SET_BIT]};
      op0_q.pos <= scpl_data[TAG_POS_LSB +: 4];
      op0_q.attempt <= scpl_data[TAG_ATTEMPT_BIT];
      op0_q.ok <= (scpl_data[33:32] == 2'd0);
      op0_q.quiet_passed <= 1'b0;
      op0_q.count <= '0;
    end else if (take_set_event) begin
      op0_q.kind <= set_event_kind;
      op0_q.slot <= set_event_slot;
      op0_q.gen <= '0;
      op0_q.shard <= set_event_shard;
      op0_q.segment <= '0;
      op0_q.read_kind <= '0;
      op0_q.index <= set_event_index;
      op0_q.pos <= '0;
      op0_q.attempt <= set_event_attempt;
      op0_q.ok <= 1'b0;
      op0_q.quiet_passed <= 1'b0;
      op0_q.count <= set_event_count;
    end else if (take_scan_event) begin
      op0_q <= '0;
      op0_q.kind <= scan_event_kind;
      op0_q.slot <= scan_event_slot;
      op0_q.quiet_passed <= scan_event_quiet;
    end else if (take_want_event) begin
      op0_q <= '0;
      op0_q.kind <= EVENT_WANT;
      op0_q.slot <= want_event_slot;
    end
  end

  // A read issued for the slot of a deadline event in flight re-arms the slot, so the event is void.
  function automatic logic voided(input logic [2:0] kind, input logic [7:0] slot, input logic issue,
                                  input logic [7:0] issue_slot);
    return issue & (issue_slot == slot) & ((kind == EVENT_TIMEOUT) | (kind == EVENT_ABANDON));
  endfunction

  // cycle 1: context and flop read
  logic         op1_valid_q;
  operation_t   op1_q;
  logic         op1_deadline_q;
  logic         op1_voided;
  logic         op1_live_q;
  slot_fields_t op1_fields_q;
  logic         op1_entry_hit_q;
  logic [3:0]   op1_entry_q;
  logic [1:0]   op1_gen_q;
  logic [15:0]  op1_parent_q;
  logic [15:0]  op1_shard_select_q;
  logic [11:0]  op1_pos_select_q;
  logic         op1_issuing_q;
  logic         op1_parked_q;
  logic [2:0]   op1_parked_index_q;
  decided_t     decided_q;
  logic         decide_writes;
  logic         from_decided;
  logic         from_written;
  logic         live;

  assign slot_read = op0_q.slot;

  // completions need a live slot of their generation, events an open slot
  always_comb begin
    if (op0_q.kind == 3'd0) begin
      live = ((slot_state == SLOT_OPEN) | (slot_state == SLOT_DRAIN)) & (slot_gen == op0_q.gen)
             & (op0_q.read_kind[1] == 1'b0);
    end else begin
      live = (slot_state == SLOT_OPEN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      op1_valid_q <= 1'b0;
    end else begin
      op1_valid_q <= op0_valid_q & ~voided(op0_q.kind, op0_q.slot, issued_valid, issued_slot);
    end
  end

  // Bypass selects for cycle 2, one-hot. The operation now in the decide stage writes when it is
  // valid and live.
  assign op1_voided = issued_valid & (issued_slot_copy == op1_compare_slot_q) & op1_deadline_q;
  assign decide_writes = op1_valid_q & ~op1_voided & op1_live_q;
  assign from_decided = decide_writes & (op0_compare_slot_q == op1_compare_slot_q);
  assign from_written = ~from_decided & decided_q.write & (op0_compare_slot_q == decided_compare_slot_q);

  always_ff @(posedge clk) begin
    op1_q <= op0_q;
    op1_deadline_q <= (op0_q.kind == EVENT_TIMEOUT) | (op0_q.kind == EVENT_ABANDON);
    op1_live_q <= live;
    op1_fields_q <= slot_fields;
    op1_entry_hit_q <= slot_entry_hit;
    op1_entry_q <= slot_entry;
    op1_gen_q <= slot_gen;
    op1_parent_q <= slot_parent;
    op1_shard_select_q <= 16'd1 << op0_q.shard;
    op1_pos_select_q <= 12'(16'd1 << op0_q.pos);
    op1_issuing_q <= slot_issuing;
  end

  // a committed set of the slot whose decode has not started (parked)
  always_ff @(posedge clk) begin
    op1_parked_q <= 1'b0;
    op1_parked_index_q <= '0;
    for (int x = 0; x < 8; x++) begin
      if (view_parked[x] & (view_slot[8*x +: 8] == op0_q.slot)) begin
        op1_parked_q <= 1'b1;
        op1_parked_index_q <= 3'(x);
      end
    end
  end

  // context banks
  logic [1:0]  bank_wen;
  logic [6:0]  bank_waddr [2];
  logic [63:0] bank_wdata [2];
  logic [63:0] bank_rdata [2];
  context_t     written_context_q;
  logic         written_write_q;
  logic [7:0]   written_slot_q;
  context_t     op1_context_q;
  slot_fields_t written_fields_q;
  logic         written_entry_hit_q;
  logic [3:0]   written_entry_q;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (decided_q.write & (decided_q.slot[0] == 1'(b))) begin
        bank_wen[b] = 1'b1;
        bank_waddr[b] = decided_q.slot[7:1];
        bank_wdata[b] = decided_q.context_word;
      end else begin
        bank_wen[b] = alloc_valid & (alloc_slot[0] == 1'(b));
        bank_waddr[b] = alloc_slot[7:1];
        bank_wdata[b] = alloc_context;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ecr_regfile_128x64 u_context (
      .clk(clk),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .wen(bank_wen[b]),
      .waddr(bank_waddr[b]),
      .wdata(bank_wdata[b]),
      .wmask({64{1'b1}}),
      .ren(next_valid & (next_slot[0] == 1'(b))),
      .raddr(next_slot[7:1]),
      .rdata(bank_rdata[b]),
      .mbist_enable(regfile_mbist_enable[b]),
      .mbist_write(regfile_mbist_write[b]),
      .mbist_address(regfile_mbist_address[7*b +: 7]),
      .mbist_write_data(regfile_mbist_write_data[64*b +: 64]),
      .mbist_read_data(regfile_mbist_read_data[64*b +: 64])
    );
  end

  // cycle 2: bypass and decide
  logic         op2_valid;
  context_t     op2_context;
  slot_fields_t op2_fields;
  logic         op2_entry_hit;
  logic [3:0]   op2_entry;
  logic [15:0]  op2_mask;
  logic [11:0]  op2_landed;
  logic         op2_late;

  assign op2_valid = op1_valid_q & ~op1_voided;

  // The bank is read in cycle 0, as the operation enters the port register, so its data is
  // registered before the decide stage. The write of the operation three ahead lands in the
  // same cycle and is taken from the write register here.
  always_ff @(posedge clk) begin
    if (written_write_q & (written_slot_q == op0_q.slot)) begin
      op1_context_q <= written_context_q;
    end else begin
      op1_context_q <= bank_rdata[op0_q.slot[0]];
    end
  end

  // Bypass of cycle 2. The one-hot selects are registered in copies of one per eight bits, so no
  // select drives more than a few multiplexers.
  localparam int BYPASS_WIDTH = $bits(context_t) + $bits(slot_fields_t) + 5;
  localparam int BYPASS_COPIES = (BYPASS_WIDTH + 7) / 8;

  logic [BYPASS_COPIES-1:0] select_decided_q;
  logic [BYPASS_COPIES-1:0] select_written_q;
  logic [BYPASS_COPIES-1:0] select_read_q;
  logic [BYPASS_WIDTH-1:0]  bypass_decided;
  logic [BYPASS_WIDTH-1:0]  bypass_written;
  logic [BYPASS_WIDTH-1:0]  bypass_read;
  logic [BYPASS_WIDTH-1:0]  bypass;
  slot_fields_t             op2_fields_raw;

  always_ff @(posedge clk) begin
    select_decided_q <= {BYPASS_COPIES{from_decided}};
    select_written_q <= {BYPASS_COPIES{from_written}};
    select_read_q <= {BYPASS_COPIES{~from_decided & ~from_written}};
  end

  assign bypass_decided = {decided_q.context_word, decided_q.fields, decided_q.entry_hit, decided_q.entry};
  assign bypass_written = {written_context_q, written_fields_q, written_entry_hit_q, written_entry_q};
  assign bypass_read = {op1_context_q, op1_fields_q, op1_entry_hit_q, op1_entry_q};

  always_comb begin
    for (int i = 0; i < BYPASS_WIDTH; i++) begin
      bypass[i] = (select_decided_q[i / 8] & bypass_decided[i]) | (select_written_q[i / 8] & bypass_written[i])
                  | (select_read_q[i / 8] & bypass_read[i]);
    end
  end

  always_comb begin
    {op2_context, op2_fields_raw, op2_entry_hit, op2_entry} = bypass;
    op2_fields = op2_fields_raw;
    op2_fields.timed_out = op2_context.timed_out;
  end

  // View of the slot's landing set. Each bypass source keeps its set index one-hot, and the
  // source selects and set bits are combined first, so the table is read by one AND-OR level. A
  // set that a slot holds is claimed by no other slot, so only the decide register's own claim,
  // which is not in the set table yet, is laid over the table.
  // The set is chosen in cycle 1 from the source that the bypass will take, in two copies for the
  // mask and the landed positions. The operation now deciding keeps its set unless it claims one.
  logic [7:0] set_select_q [2];
  logic       claim_view_q;
  logic       rule_claim;
  logic [7:0] set_select_next;

  always_comb begin
    if (from_decided) begin
      set_select_next = (8'd1 << op2_fields.set_index) & {8{~rule_claim}};
    end else if (from_written) begin
      set_select_next = decided_q.set_select;
    end else begin
      set_select_next = 8'd1 << slot_fields.set_index;
    end
  end

  always_ff @(posedge clk) begin
    set_select_q[0] <= set_select_next;
    set_select_q[1] <= set_select_next;
    claim_view_q <= rule_claim & from_decided;
  end

  always_comb begin
    op2_mask = {16{claim_view_q}} & decided_q.claim_mask;
    op2_landed = '0;
    op2_late = 1'b0;
    for (int x = 0; x < 8; x++) begin
      op2_mask = op2_mask | ({16{set_select_q[0][x]}} & view_mask[16*x +: 16]);
      op2_landed = op2_landed | ({12{set_select_q[1][x]}} & view_landed[12*x +: 12]);
      op2_late = op2_late | (set_select_q[1][x] & view_late[x]);
    end
  end

  // the write stage's bank in the next cycle
  assign write_bank_valid = op1_valid_q;
  assign write_bank = op1_q.slot[0];

  logic         rule_write;
  logic         rule_entry_write;
  logic         rule_entry_alloc;
  logic         rule_recheck;
  slot_fields_t rule_fields;
  context_t     rule_context;
  logic         rule_rearm;
  logic         rule_retire;
  logic         rule_stale;
  logic [2:0]   rule_claim_index;
  logic [3:0]   rule_claim_segment;
  logic [3:0]   rule_claim_segment_last;
  logic [4:0]   rule_claim_count;
  logic [15:0]  rule_claim_mask;
  logic         rule_release;
  logic [2:0]   rule_release_index;
  logic         rule_release_drop;
  logic         rule_commit;
  logic [2:0]   rule_commit_index;
  logic [11:0]  rule_commit_rows;
  logic         rule_commit_chain;
  logic         rule_retry;
  logic [2:0]   rule_retry_index;
  logic         rule_record;
  logic [63:0]  rule_record_data;
  logic         record_space;

  // Room for this record, the one in the decide register and a splitter record in the same cycle.
  assign record_space = ({1'b0, record_count} + {4'd0, decided_q.record}) <= 5'd6;

  ecr_tracker_decide u_decide (
    .op_valid(op2_valid),
    .op_live(op1_live_q),
    .op(op1_q),
    .shard_select(op1_shard_select_q),
    .pos_select(op1_pos_select_q),
    .context_word(op2_context),
    .fields(op2_fields),
    .has_entry(op2_entry_hit),
    .entry_free(entry_free),
    .parent(op1_parent_q),
    .issuing(op1_issuing_q),
    .parked(op1_parked_q),
    .parked_index(op1_parked_index_q),
    .mask(op2_mask),
    .landed(op2_landed),
    .survivor_late(op2_late),
    .alloc_set_valid(alloc_set_valid),
    .alloc_set_index(alloc_set_index),
    .record_space(record_space),
    .write(rule_write),
    .entry_write(rule_entry_write),
    .entry_alloc(rule_entry_alloc),
    .recheck(rule_recheck),
    .new_context(rule_context),
    .new_fields(rule_fields),
    .rearm(rule_rearm),
    .retire(rule_retire),
    .stale(rule_stale),
    .claim(rule_claim),
    .claim_index(rule_claim_index),
    .claim_segment(rule_claim_segment),
    .claim_segment_last(rule_claim_segment_last),
    .claim_count(rule_claim_count),
    .claim_mask(rule_claim_mask),
    .release_set(rule_release),
    .release_index(rule_release_index),
    .release_drop(rule_release_drop),
    .commit(rule_commit),
    .commit_index(rule_commit_index),
    .commit_rows(rule_commit_rows),
    .commit_chain(rule_commit_chain),
    .retry(rule_retry),
    .retry_index(rule_retry_index),
    .record(rule_record),
    .record_data(rule_record_data)
  );

  // The slot flops and the table take the decision from the decide register in cycle 3, so
  // an operation two cycles behind takes its fields from the write register.
  assign decide_write = decided_q.write;
  assign decide_slot = decided_q.slot;
  assign decide_select = decided_q.select;
  assign decide_fields = decided_q.fields;
  assign decide_rearm = decided_q.rearm;
  assign decide_recheck = decided_q.recheck;
  assign decide_entry_write = decided_q.entry_write;
  assign decide_entry_alloc = decided_q.entry_alloc;
  assign decide_entry_hit = decided_q.entry_hit & ~decided_q.entry_alloc;
  assign decide_entry = decided_q.entry;

  decided_t decided;

  always_comb begin
    decided.write = rule_write;
    decided.slot = op1_q.slot;
    decided.select = 256'd1 << op1_q.slot;
    decided.set_select = rule_claim ? (8'd1 << alloc_set_index) : (8'd1 << op2_fields.set_index);
    decided.context_word = rule_context;
    decided.fields = rule_fields;
    decided.rearm = rule_rearm;
    decided.recheck = rule_recheck;
    decided.entry_write = rule_entry_write;
    decided.entry_alloc = rule_entry_alloc;
    decided.entry_hit = op2_entry_hit | rule_entry_alloc;
    decided.entry = op2_entry_hit ? op2_entry : entry_free_index;
    decided.retire = rule_retire;
    decided.retire_survivor = (op1_q.read_kind == KIND_SURVIVOR);
    decided.claim = rule_claim;
    decided.claim_index = rule_claim_index;
    decided.claim_gen = op1_gen_q;
    decided.claim_segment = rule_claim_segment;
    decided.claim_segment_last = rule_claim_segment_last;
    decided.claim_count = rule_claim_count;
    decided.claim_attempt = rule_fields.attempt;
    decided.claim_mask = rule_claim_mask;
    decided.claim_erased = '0;
    for (int i = 0; i < 12; i++) begin
      decided.claim_erased = decided.claim_erased + {3'd0, rule_claim_mask[i]};
    end
    decided.claim_parent = op1_parent_q;
    decided.release_set = rule_release;
    decided.release_index = rule_release_index;
    decided.release_drop = rule_release_drop;
    decided.commit = rule_commit;
    decided.commit_index = rule_commit_index;
    decided.commit_rows = rule_commit_rows;
    decided.commit_chain = rule_commit_chain;
    decided.retry = rule_retry;
    decided.retry_index = rule_retry_index;
    decided.record = rule_record;
    decided.record_data = rule_record_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decided_q <= '0;
      written_context_q <= '0;
      written_write_q <= 1'b0;
      written_slot_q <= '0;
      written_fields_q <= '0;
      written_entry_hit_q <= 1'b0;
      written_entry_q <= '0;
      cnt_stale_pulse <= 1'b0;
    end else begin
      decided_q <= decided;
      written_context_q <= decided_q.context_word;
      written_write_q <= decided_q.write;
      written_slot_q <= decided_q.slot;
      written_fields_q <= decided_q.fields;
      written_entry_hit_q <= decided_q.entry_hit;
      written_entry_q <= decided_q.entry;
      cnt_stale_pulse <= rule_stale;
    end
  end

  // cycle 3: commands
  assign retire_valid = decided_q.retire;
  assign retire_slot = decided_q.slot;
  assign retire_survivor = decided_q.retire_survivor;
  assign retire_entry = decided_q.entry;
  assign claim_valid = decided_q.claim;
  assign claim_index = decided_q.claim_index;
  assign claim_slot = decided_q.slot;
  assign claim_gen = decided_q.claim_gen;
  assign claim_segment = decided_q.claim_segment;
  assign claim_segment_last = decided_q.claim_segment_last;
  assign claim_count = decided_q.claim_count;
  assign claim_attempt = decided_q.claim_attempt;
  assign claim_mask = decided_q.claim_mask;
  assign claim_erased = decided_q.claim_erased;
  assign claim_handle = decided_q.context_word.handle;
  assign claim_parent = decided_q.claim_parent;
  assign release_valid = decided_q.release_set;
  assign release_index = decided_q.release_index;
  assign release_drop = decided_q.release_drop;
  assign commit_valid = decided_q.commit;
  assign commit_index = decided_q.commit_index;
  assign commit_rows = decided_q.commit_rows;
  assign commit_chain = decided_q.commit_chain;
  assign retry_valid = decided_q.retry;
  assign retry_index = decided_q.retry_index;
  assign record_valid = decided_q.record;
  assign record_data = decided_q.record_data;

endmodule
