// Decide rules of cycle 2. From the slot's context and flops, with the completion or event applied
// to the bitmaps, we count the erasures, find the rows that still need a rebuild, and decide whether
// the slot claims, restarts, drops or commits a landing set, and whether its record can leave.
// Protocol fields live in the degraded table. When a slot without an entry needs one and the table
// is full, only the bitmaps and the deadline take effect, and the slot asks to be decided again.
module ecr_tracker_decide (
  input  logic          op_valid,
  input  logic          op_live,
  // slot and generation were checked in cycle 1
  // verilator lint_off UNUSEDSIGNAL
  input  ecr_tracker_pkg::operation_t op,
  // verilator lint_on UNUSEDSIGNAL
  // op.shard and op.pos, decoded in cycle 1
  input  logic [15:0]   shard_select,
  input  logic [11:0]   pos_select,
  input  ecr_tracker_pkg::context_t context_word,
  input  ecr_tracker_pkg::slot_fields_t fields,
  input  logic          has_entry,
  input  logic          entry_free,
  input  logic [15:0]   parent,
  input  logic          issuing,
  // a committed set of the slot waits for its coefficients, so its decode has not started
  input  logic          parked,
  input  logic [2:0]    parked_index,
  // erasure mask and landed positions of the slot's landing set
  input  logic [15:0]   mask,
  input  logic [11:0]   landed,
  // the set's survivor deadline has passed, counted in transport time
  input  logic          survivor_late,
  input  logic          alloc_set_valid,
  input  logic [2:0]    alloc_set_index,
  input  logic          record_space,

  output logic          write,
  output logic          entry_write,
  output logic          entry_alloc,
  output logic          recheck,
  output ecr_tracker_pkg::context_t new_context,
  output ecr_tracker_pkg::slot_fields_t new_fields,
  output logic          rearm,
  output logic          retire,
  output logic          stale,
  output logic          claim,
  output logic [2:0]    claim_index,
  output logic [3:0]    claim_segment,
  output logic [3:0]    claim_segment_last,
  output logic [4:0]    claim_count,
  output logic [15:0]   claim_mask,
  output logic          release_set,
  output logic [2:0]    release_index,
  output logic          release_drop,
  output logic          commit,
  output logic [2:0]    commit_index,
  output logic [11:0]   commit_rows,
  output logic          commit_chain,
  output logic          retry,
  output logic [2:0]    retry_index,
  output logic          record,
  output logic [63:0]   record_data
);

  import ecr_pkg::*;
  import ecr_tracker_pkg::*;

  // the slot's landing set
  logic        set_match;
  logic [4:0]  segments;

  assign set_match = fields.has_set & (op.index == fields.set_index) & (op.attempt == fields.attempt);
  assign segments = {1'b0, context_word.segment_count} + 5'd1;

  // An abandon drops a parked decode (committed, its coefficients not yet in its engine's register)
  // when it is the slot's only job and no other set is held.
  logic        drop_parked;

  assign drop_parked = parked & (fields.jobs == 3'd1) & (~fields.has_set | (parked_index == fields.set_index));

  // bitmap update
  logic        open;
  logic        active;
  logic [11:0] arrival;
  logic [15:0] error;
  logic [11:0] waiting_before;

  assign open = op_live & ~fields.record_sent;
  assign active = open & ~fields.error_pending;
  assign waiting_before = ~context_word.arrival & ~context_word.error[11:0] & ~{12{fields.timed_out}};

  logic        mark_arrival;
  logic        mark_error;

  always_comb begin
    mark_arrival = 1'b0;
    mark_error = 1'b0;
    if (op_valid & active) begin
      if (op.kind == 3'd0) begin
        if (op.read_kind == KIND_ORIGINAL) begin
          mark_arrival = op.ok;
          mark_error = ~op.ok & ((waiting_before & shard_select[11:0]) != 12'd0);
        end else begin
          mark_error = set_match & (op.segment == 4'(context_word.segment + 4'(fields.segment)))
                       & ~op.ok & ((landed & pos_select) == 12'd0);
        end
      end else begin
        mark_error = (op.kind == EVENT_CRC) & set_match & (op.count == fields.segment);
      end
    end
    arrival = context_word.arrival | ({12{mark_arrival}} & shard_select[11:0]);
    error = context_word.error | ({16{mark_error}} & shard_select);
  end

  // erasures and rows from the updated bitmaps
  logic        timed_out;
  logic [11:0] waiting;
  logic [11:0] erased_original;
  logic [11:0] rows;
  logic [15:0] erased;
  logic [4:0]  erased_count;
  logic        too_many;
  logic        new_erasure;

  assign timed_out = fields.timed_out
                     | (op_valid & active & (op.kind == EVENT_TIMEOUT) & ~issuing & (waiting_before != 12'd0));
  assign waiting = ~arrival & ~error[11:0] & ~{12{timed_out}};
  assign erased_original = ~arrival & (error[11:0] | {12{timed_out}});
  assign rows = erased_original | fields.committed;
  assign erased = error | {4'd0, rows};

  always_comb begin
    erased_count = '0;
    for (int i = 0; i < 16; i++) begin
      erased_count = erased_count + {4'd0, erased[i]};
    end
  end

  assign too_many = (erased_count > 5'd4);
  assign new_erasure = fields.has_set & ((erased & ~mask) != 16'd0);

  // Claim values. Reads of an earlier claim of this segment set on the same engine may still be in
  // flight, so the new owner takes an attempt value that the slot has not used on that engine in
  // this segment set. With both used, the claim waits until the quiet time has passed since the
  // slot's last read; the scanner retries it then.
  logic [1:0]   claim_engine;
  logic         after_quiet;
  logic         prefer;
  logic         prefer_used;
  logic         other_used;
  logic         claim_ok;
  logic         claim_attempt;
  logic [7:0]   claim_used;

  assign claim_engine = alloc_set_index[2:1];
  assign after_quiet = op.quiet_passed;
  assign prefer = ~fields.attempt;
  assign prefer_used = fields.used[{prefer, claim_engine}];
  assign other_used = fields.used[{~prefer, claim_engine}];
  assign claim_ok = alloc_set_valid & (after_quiet | ~prefer_used | ~other_used);
  assign claim_attempt = (after_quiet | ~prefer_used) ? prefer : ~prefer;
  assign claim_used = (after_quiet ? 8'd0 : fields.used) | (8'd1 << {claim_attempt, claim_engine});

  // Decisions. They are worked out for each value of the two late inputs, too many erasures and a
  // new erasure among the set's survivors, while these are still being found, and the case that
  // holds is chosen at the end.
  typedef struct packed {
    slot_fields_t f;
    logic         do_release;
    logic         commit_now;
    logic         chain;
    logic         try_claim;
    logic         do_claim;
    logic         retry;
    logic         rearm;
    logic         record_due;
  } decision_t;

  decision_t    cases [4];
  decision_t    chosen;
  slot_fields_t f;
  logic         do_release;
  logic         commit_now;
  logic         chain;
  logic         try_claim;
  logic         do_claim;
  logic         record_due;

  for (genvar c = 0; c < 4; c++) begin : g_case
    localparam logic many = 1'(c % 2);
    localparam logic erasure = 1'(c / 2);
    slot_fields_t f;
    logic         do_release;
    logic         commit_now;
    logic         chain;
    logic         try_claim;
    logic         do_claim;
    logic         retry;
    logic         rearm;
    logic         record_due;
    logic         has_set_kept;

    always_comb begin
      f = fields;
      do_release = 1'b0;
      commit_now = 1'b0;
      chain = 1'b0;
      try_claim = 1'b0;
      do_claim = 1'b0;
      retry = 1'b0;
      rearm = 1'b0;
      record_due = 1'b0;
      has_set_kept = fields.has_set;
      f.timed_out = timed_out;

      if (op_valid & open) begin
        case (op.kind)
          EVENT_COMMIT: begin
            if (active & set_match & (op.count == fields.segment)) begin
              if ((waiting == 12'd0) & ~issuing & (rows != 12'd0)) begin
                commit_now = 1'b1;
              end else begin
                retry = 1'b1;
              end
            end
          end
          EVENT_DONE: begin
            if (f.jobs != 3'd0) begin
              f.jobs = f.jobs - 3'd1;
            end
          end
          EVENT_TIMEOUT: begin
            rearm = active & ~issuing & (waiting_before != 12'd0);
            if (active & ~issuing & (waiting_before == 12'd0) & fields.has_set & (landed != 12'hFFF) & survivor_late) begin
              rearm = 1'b1;
              if (~fields.misses) begin
                f.misses = 1'b1;
                do_release = 1'b1;
              end else begin
                f.error_pending = 1'b1;
                f.status = REC_SURVIVOR_DEADLINE;
                do_release = 1'b1;
              end
            end
          end
          EVENT_ABANDON: begin
            if ((fields.jobs == 3'd0) | drop_parked) begin
              if (~f.error_pending) begin
                f.error_pending = 1'b1;
                f.status = REC_ABANDONED;
              end
              do_release = fields.has_set | drop_parked;
            end
            // no reconstruction has started if the dropped decode is the first commit
            if (drop_parked) begin
              f.jobs = 3'd0;
              if (fields.segment == 5'd1) begin
                f.committed = '0;
              end
            end
          end
          default: begin
          end
        endcase

        // reassess after a new erasure or a late shard
        if (active & ~f.error_pending) begin
          if (many) begin
            f.error_pending = 1'b1;
            f.status = REC_TOO_MANY_ERASURES;
            do_release = fields.has_set;
          end else if (fields.has_set & ~commit_now & (erasure | (rows == 12'd0))) begin
            do_release = 1'b1;
          end
        end

        // commit: rows fixed for the whole parent read
        if (commit_now & ~do_release) begin
          chain = (5'(fields.segment) + 5'd1 < segments);
          f.committed = fields.committed | rows;
          f.jobs = f.jobs + 3'd1;
          f.segment = fields.segment + 5'd1;
          f.misses = 1'b0;
          f.attempt = chain;
          f.used = chain ? (8'd1 << {1'b1, fields.set_index[2:1]}) : 8'd0;
          f.has_set = chain;
        end

        if (do_release) begin
          f.has_set = 1'b0;
          f.quarantine = 1'b1;
        end
        has_set_kept = f.has_set;

        // Claim a landing set for the next segment set, with the claim's values found beforehand.
        // A commit never comes with a claim (it keeps the set or ends the last segment set).
        try_claim = active & ~f.error_pending & ~has_set_kept & ~(commit_now & ~do_release)
                    & (5'(fields.segment) < segments) & (rows != 12'd0) & ~many;
        do_claim = try_claim & claim_ok;
        if (do_claim) begin
          f.has_set = 1'b1;
          f.set_index = alloc_set_index;
          f.attempt = claim_attempt;
          f.used = claim_used;
        end
        f.want = try_claim & ~claim_ok;
        f.want_quiet = try_claim & ~claim_ok & alloc_set_valid;

        // Record. A slot that tries to claim always has a row left to rebuild, so its record is not
        // due whatever the claim gives, and the test can use the set as it was before the claim.
        if (~fields.record_sent & (f.jobs == 3'd0) & ~issuing & ~has_set_kept
            & (f.error_pending
               | (((~(arrival | f.committed)) == 12'd0)
                  & ((f.committed == 12'd0) | (f.segment == segments))))) begin
          record_due = 1'b1;
        end
        if (record_due) begin
          f.record_wanted = ~record_space;
          f.record_sent = record_space;
          f.want = 1'b0;
        end
      end
    end

    assign cases[c] = '{f: f, do_release: do_release, commit_now: commit_now, chain: chain, try_claim: try_claim,
                        do_claim: do_claim, retry: retry, rearm: rearm, record_due: record_due};
  end

  assign chosen = cases[{new_erasure, too_many}];
  assign f = chosen.f;
  assign do_release = chosen.do_release;
  assign commit_now = chosen.commit_now;
  assign chain = chosen.chain;
  assign try_claim = chosen.try_claim;
  assign do_claim = chosen.do_claim;
  assign retry = chosen.retry;
  assign rearm = chosen.rearm;
  assign record_due = chosen.record_due;

  // Degraded table entry. A slot without an entry has all its protocol fields at 0 and leaves them
  // so unless it is abandoned, finds too many erasures or has a row to rebuild (then it claims or
  // waits for a set), so that alone tells whether it needs an entry, without waiting for the fields.
  logic         need_entry;
  logic         blocked;

  assign need_entry = op_valid & open & ((op.kind == EVENT_ABANDON) | too_many | (rows != 12'd0));
  assign blocked = ~has_entry & need_entry & ~entry_free;

  assign claim = do_claim & ~blocked;
  assign claim_index = alloc_set_index;
  assign claim_segment = context_word.segment + 4'(f.segment);
  assign claim_segment_last = context_word.segment + context_word.segment_count;
  assign claim_count = f.segment;
  assign claim_mask = erased;
  assign release_set = op_valid & open & do_release;
  assign release_drop = op_valid & open & (op.kind == EVENT_ABANDON) & drop_parked;
  assign release_index = release_drop ? parked_index : fields.set_index;
  assign commit = op_valid & open & commit_now & ~do_release;
  assign commit_index = fields.set_index;
  assign commit_rows = rows;
  assign commit_chain = chain;
  assign retry_index = fields.set_index;

  // outputs of the operation
  assign write = op_valid & op_live;
  assign entry_write = write & (has_entry | entry_free);
  assign entry_alloc = write & ~has_entry & need_entry & entry_free;
  assign recheck = write & (blocked | (record_due & ~record_space));
  assign retire = op_valid & op_live & (op.kind == 3'd0);
  assign stale = op_valid & ~op_live & (op.kind == 3'd0);
  // A blocked slot keeps its fields at 0, which the next operation of the slot takes from the bypass.
  always_comb begin
    new_fields = f;
    if (blocked) begin
      new_fields = '0;
      new_fields.timed_out = f.timed_out;
    end
  end

  always_comb begin
    new_context = context_word;
    new_context.arrival = arrival;
    new_context.error = error;
    new_context.timed_out = f.timed_out;
  end

  assign record = op_valid & open & record_due & record_space & ~blocked;
  assign record_data = {4'd0, f.committed & arrival, 4'd0, f.committed, 13'd0,
                        f.error_pending ? f.status : REC_OK, parent};

endmodule
