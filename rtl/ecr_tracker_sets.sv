// Landing-set table: eight entries, one per landing set (entry 2e+k is set k of engine e), so an
// entry is a credit. An entry holds one segment set of one slot: it sends CLAIM, issues the parity
// and survivor reads, counts the engine's landing reports, asks the decide pipeline for the commit
// and sends DECODE. Commands from the decide register claim, release and commit entries, and each
// engine has one job register that holds its next op. The erasure mask is fixed at the claim, so
// the matrix lookup runs while the survivors land: each engine's coefficient register is taken by
// one of its two sets as soon as the set is claimed and the register is free, and is given back
// when that set's DECODE is taken or the set is dropped.
module ecr_tracker_sets (
  input  logic           clk,
  input  logic           rst_sync_n,

  // commands from the decide register
  input  logic           claim_valid,
  input  logic [2:0]     claim_index,
  input  logic [7:0]     claim_slot,
  input  logic [1:0]     claim_gen,
  input  logic [3:0]     claim_segment,
  input  logic [3:0]     claim_segment_last,
  input  logic [4:0]     claim_count,
  input  logic           claim_attempt,
  input  logic [15:0]    claim_mask,
  // erased data shards in claim_mask
  input  logic [3:0]     claim_erased,
  input  logic [23:0]    claim_handle,
  input  logic [15:0]    claim_parent,
  input  logic           release_valid,
  input  logic [2:0]     release_index,
  input  logic           release_drop,
  input  logic           commit_valid,
  input  logic [2:0]     commit_index,
  input  logic [11:0]    commit_rows,
  input  logic           commit_chain,
  input  logic           retry_valid,
  input  logic [2:0]     retry_index,

  // survivor deadline
  input  logic [15:0]    cfg_deadline,
  input  logic           sreq_valid,
  input  logic           sreq_ready,
  input  logic [31:0]    sreq_tag,
  input  logic           port_held,

  // free entry for the decide stage, round-robin over the engines
  output logic           alloc_valid,
  output logic [2:0]     alloc_index,
  output logic           any_free,

  // entry view for the decide stage
  output logic [127:0]   view_mask,
  output logic [95:0]    view_landed,
  output logic [63:0]    view_slot,
  output logic [7:0]     view_parked,
  output logic [7:0]     view_late,

  // survivor reads
  output logic [7:0]     read_valid,
  output logic [7:0]     read_fast,
  output logic [7:0]     read_soon,
  output logic [1023:0]  read_data,
  input  logic [7:0]     read_grant,

  // events for the decide pipeline
  output logic           event_valid,
  output logic [2:0]     event_kind,
  output logic [7:0]     event_slot,
  output logic [2:0]     event_index,
  output logic           event_attempt,
  output logic [4:0]     event_count,
  output logic [3:0]     event_shard,
  input  logic           event_accept,

  // engines
  output logic [3:0]     job_valid,
  input  logic [3:0]     job_ready,
  output logic [7:0]     job_op,
  output logic [3:0]     job_set,
  output logic [15:0]    job_rows,
  output logic [59:0]    job_owner,
  output logic [1535:0]  job_coef,
  output logic [143:0]   job_meta,
  input  logic [3:0]     evt_land_valid,
  input  logic [3:0]     evt_land_set,
  input  logic [15:0]    evt_land_pos,
  input  logic [3:0]     evt_land_crc_ok,

  // matrix cache
  output logic           mtx_req_valid,
  input  logic           mtx_req_ready,
  output logic [15:0]    mtx_req_mask,
  output logic [7:0]     mtx_req_id,
  input  logic           mtx_rsp_valid,
  input  logic           mtx_rsp_hit,
  input  logic [7:0]     mtx_rsp_id,
  input  logic [383:0]   mtx_rsp_coef,

  // merge
  input  logic           done_valid,
  input  logic [1:0]     done_engine,
  input  logic           done_set
);

  import ecr_pkg::*;
  import ecr_tracker_pkg::*;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_CLAIM,
    ENTRY_ACTIVE,
    ENTRY_COMMIT,
    ENTRY_LOOKUP,
    ENTRY_DECODE,
    ENTRY_CLEAR
  } entry_state_t;

  typedef struct packed {
    entry_state_t state;
    logic [7:0]   slot;
    logic [1:0]   gen;
    logic [3:0]   segment;
    logic [3:0]   segment_last;
    logic [4:0]   count;
    logic         attempt;
    logic [15:0]  mask;
    logic [23:0]  handle;
    logic [15:0]  parent;
    logic         claimed;
    logic [15:0]  to_issue;
    logic [3:0]   data_pos;
    logic [3:0]   parity_pos;
    logic [11:0]  landed;
    logic         crc_pending;
    logic [3:0]   crc_shard;
    logic         commit_pending;
    logic [5:0]   commit_wait;
    logic         chain;
    logic [3:0]   rows;
    logic [15:0]  members;
    logic [15:0]  row_shards;
    logic [3:0]   erased;
  } entry_t;

  entry_t     entry_q [8];

  // Survivors of a mask: every non-erased data shard and as many of the lowest non-erased parity
  // shards as there are erased data shards (need). Counts are taken per position rather than
  // carried along the shards, which keeps the claim's path short.
  function automatic logic [15:0] survivors(input logic [15:0] mask, input logic [3:0] need);
    logic [2:0]  below;
    logic [15:0] result;
    result = {4'd0, ~mask[11:0]};
    for (int p = 12; p < 16; p++) begin
      below = '0;
      for (int q = 12; q < p; q++) begin
        below = below + {2'd0, ~mask[q]};
      end
      result[p] = ~mask[p] & ({1'b0, below} < need);
    end
    return result;
  endfunction

  // Shard of matrix row r: the r-th erased data shard in ascending order. The erased count of
  // shards 0 to 5 (low) is taken a cycle earlier.
  function automatic logic [2:0] low_erased(input logic [15:0] mask);
    logic [2:0] n;
    n = '0;
    for (int j = 0; j < 6; j++) begin
      n = n + {2'd0, mask[j]};
    end
    return n;
  endfunction

  function automatic logic [15:0] row_shards(input logic [15:0] mask, input logic [2:0] low);
    logic [15:0] result;
    logic [3:0]  rank;
    result = '0;
    for (int i = 0; i < 12; i++) begin
      rank = (i < 6) ? 4'd0 : {1'b0, low};
      for (int j = (i < 6) ? 0 : 6; j < i; j++) begin
        rank = rank + {3'd0, mask[j]};
      end
      for (int r = 0; r < 4; r++) begin
        if (mask[i] & (rank == 4'(r))) begin
          result[4*r +: 4] = result[4*r +: 4] | 4'(i);
        end
      end
    end
    return result;
  endfunction

  // Views of the erasure mask. They are worked out once and kept in the entry, which holds the mask
  // for all its segment sets. The reads to issue and the erased count are set at the claim; the
  // survivor list and the row shards, which are needed only once the set has landed, are filled
  // in the first and second cycles after it from the entry's mask.
  logic [15:0] entry_rows [8];
  logic [3:0]  entry_erased [8];
  logic [15:0] entry_survivors [8];
  logic [15:0] claim_survivors;
  logic [7:0]  fill_q;
  logic [7:0]  fill_rows_q;
  logic [2:0]  low_erased_q [8];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      entry_rows[x] = entry_q[x].row_shards;
      entry_erased[x] = entry_q[x].erased;
      entry_survivors[x] = entry_q[x].members;
    end
    claim_survivors = survivors(claim_mask, claim_erased);
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      if (!rst_sync_n) begin
        fill_q[x] <= 1'b0;
        fill_rows_q[x] <= 1'b0;
      end else begin
        fill_q[x] <= claim_valid & (claim_index == 3'(x));
        fill_rows_q[x] <= fill_q[x];
      end
      low_erased_q[x] <= low_erased(entry_q[x].mask);
    end
  end

  // The first read of a claim is its lowest parity survivor. A claim has at least one erased data
  // shard and at most four erasures, so there always is one.
  function automatic logic [3:0] first_parity(input logic [15:0] mask);
    logic [3:0] result;
    result = 4'd15;
    for (int p = 14; p >= 12; p--) begin
      if (~mask[p]) begin
        result = 4'(p);
      end
    end
    return result;
  endfunction

  // Shard of a landing report. Survivor position p holds the p-th survivor of the mask in shard
  // order, as the reads of an entry take positions that way.
  logic [3:0] landed_shard [4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [15:0] members;
      logic [3:0]  seen;
      members = entry_survivors[{2'(e), evt_land_set[e]}];
      seen = '0;
      landed_shard[e] = '0;
      for (int i = 0; i < 16; i++) begin
        if (members[i] & (seen == evt_land_pos[4*e +: 4])) begin
          landed_shard[e] = 4'(i);
        end
        seen = seen + {3'd0, members[i]};
      end
    end
  end

  // Next read of an entry, parity first, then data in shard order. It is registered, so after a
  // grant it shows the granted read for one more cycle, while the engine's pacing holds the entry
  // back anyway. A claim and the next segment set of a chain load the first read directly.
  function automatic logic [5:0] next_read(input logic [15:0] to_issue);
    logic [5:0] result;
    result = '0;
    for (int i = 11; i >= 0; i--) begin
      if (to_issue[i]) begin
        result = {1'b1, 1'b0, 4'(i)};
      end
    end
    for (int i = 15; i >= 12; i--) begin
      if (to_issue[i]) begin
        result = {1'b1, 1'b1, 4'(i)};
      end
    end
    return result;
  endfunction

  logic [7:0] cand_valid;
  logic [3:0] cand_shard [8];
  logic [3:0] cand_pos [8];
  logic [7:0] cand_is_parity;
  logic [7:0] chain_reload;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      if (claim_valid & (claim_index == 3'(x))) begin
        {cand_valid[x], cand_is_parity[x], cand_shard[x]} <= {2'b11, first_parity(claim_mask)};
      end else if (chain_reload[x]) begin
        {cand_valid[x], cand_is_parity[x], cand_shard[x]} <= {2'b11, first_parity(entry_q[x].mask)};
      end else begin
        {cand_valid[x], cand_is_parity[x], cand_shard[x]} <= next_read(entry_q[x].to_issue);
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      cand_pos[x] = cand_is_parity[x] ? entry_q[x].parity_pos : entry_q[x].data_pos;
    end
  end

  // job registers, one per engine
  logic [3:0]   job_valid_q;
  logic [1:0]   job_op_q [4];
  logic         job_set_q [4];
  logic [3:0]   job_rows_q [4];
  logic [14:0]  job_owner_q [4];
  logic [383:0] job_coef_q [4];
  logic [35:0]  job_meta_q [4];
  logic [7:0]   job_slot_q [4];
  logic [3:0]   job_take;

  assign job_take = job_valid_q & job_ready;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      job_valid[e] = job_valid_q[e];
      job_op[2*e +: 2] = job_op_q[e];
      job_set[e] = job_set_q[e];
      job_rows[4*e +: 4] = job_rows_q[e];
      job_owner[15*e +: 15] = job_owner_q[e];
      job_coef[384*e +: 384] = job_coef_q[e];
      job_meta[36*e +: 36] = job_meta_q[e];
    end
  end

  // a CLAIM of entry x is taken by its engine in this cycle
  logic [7:0] claim_taken;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      claim_taken[x] = job_take[x / 2] & (job_op_q[x / 2] == OP_CLAIM) & (job_set_q[x / 2] == x[0]);
    end
  end

  // An engine lands one word a cycle, so a survivor read (eight words) goes to one engine at most
  // every eight cycles. Reads then come back spread out, and beats of one set do not hold the
  // shared data port against the other engines.
  logic [2:0] pace_q [4];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_sync_n) begin
        pace_q[e] <= '0;
      end else if (read_grant[2 * e] | read_grant[2 * e + 1]) begin
        pace_q[e] <= 3'd7;
      end else if (pace_q[e] != 3'd0) begin
        pace_q[e] <= pace_q[e] - 3'd1;
      end
    end
  end

  // Survivor read requests. A set whose CLAIM waits in the job register offers its first read as
  // a fast request, which the arbiter takes in the cycle the engine takes the CLAIM. A set whose
  // pacing ends in the next cycle is flagged as soon, because the arbiter registers its choice a
  // cycle ahead and would otherwise stretch every engine's read spacing from 8 to 9 cycles.
  logic [7:0] claim_waiting;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic offer;
      claim_waiting[x] = job_valid_q[x / 2] & (job_op_q[x / 2] == OP_CLAIM) & (job_set_q[x / 2] == x[0]);
      offer = (entry_q[x].state == ENTRY_ACTIVE) & cand_valid[x] & (pace_q[x / 2] == 3'd0);
      read_valid[x] = offer & entry_q[x].claimed;
      read_fast[x] = offer & ~entry_q[x].claimed & claim_waiting[x];
      read_soon[x] = (entry_q[x].state == ENTRY_ACTIVE) & cand_valid[x] & entry_q[x].claimed
                     & (pace_q[x / 2] == 3'd1);
      read_data[128*x +: 128] = {60'd0, 4'd0, entry_q[x].segment, cand_shard[x], entry_q[x].handle,
                                 4'd0, entry_q[x].attempt, cand_pos[x], x[0], 2'(x / 2),
                                 KIND_SURVIVOR, entry_q[x].segment, cand_shard[x],
                                 entry_q[x].gen, entry_q[x].slot};
    end
  end

  // A set whose last DECODE waits in the job register is offered again already, as its next CLAIM
  // can only follow that DECODE through the register.
  //
  // Free entry choice. Engines whose job register is empty and whose read pacing ends within three
  // cycles go first, so the parity read of a new claim can leave at once, then engines with an
  // empty job register, then any. The choice is registered and offered in every cycle, and a set
  // freed meanwhile is offered a cycle later. The set that the decide stage claims now can still be
  // chosen for the next cycle, so the offer is withdrawn while the claim in the decide register
  // has the chosen set. That compare is of registers and gates only alloc_valid, which meets the
  // slot's used bits in the claim check, so the claim decision gets no longer.
  logic [1:0] engine_pointer_q;
  logic [3:0] engine_quick_q;
  logic [3:0] engine_open_q;
  logic [7:0] entry_free;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      engine_open_q[e] <= ~job_valid_q[e];
      engine_quick_q[e] <= ~job_valid_q[e] & (pace_q[e] <= 3'd3);
    end
  end

  function automatic logic [3:0] choose(input logic [7:0] free, input logic [1:0] pointer,
                                        input logic [3:0] open, input logic [3:0] quick);
    logic [3:0] result;
    result = {(free != 8'd0), 3'd0};
    for (int tier = 0; tier < 3; tier++) begin
      for (int k = 1; k >= 0; k--) begin
        for (int i = 3; i >= 0; i--) begin
          logic [1:0] e;
          e = pointer + 2'(i);
          if (free[{e, 1'(k)}] & ((tier == 0) | ((tier == 1) & open[e]) | ((tier == 2) & quick[e]))) begin
            result[2:0] = {e, 1'(k)};
          end
        end
      end
    end
    return result;
  endfunction

  logic [3:0] choice_q;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      entry_free[x] = ((entry_q[x].state == ENTRY_FREE) | ((entry_q[x].state == ENTRY_DECODE) & ~entry_q[x].chain))
                      & ~(claim_valid & (claim_index == 3'(x)));
    end
    any_free = (entry_free != 8'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      choice_q <= '0;
    end else begin
      choice_q <= choose(entry_free, engine_pointer_q, engine_open_q, engine_quick_q);
    end
  end

  assign alloc_valid = choice_q[3] & ~(claim_valid & (claim_index == choice_q[2:0]));
  assign alloc_index = choice_q[2:0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      engine_pointer_q <= '0;
    end else if (claim_valid) begin
      engine_pointer_q <= claim_index[2:1] + 2'd1;
    end
  end

  // entry view
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      view_mask[16*x +: 16] = entry_q[x].mask;
      view_landed[12*x +: 12] = entry_q[x].landed;
      view_slot[8*x +: 8] = entry_q[x].slot;
    end
  end

  // coefficient register owner per engine
  logic [3:0] coef_owned_q;
  logic [15:0] coef_mask_q [4];
  logic       coef_set_q [4];
  logic [1:0] coef_tag_q [4];
  logic [3:0] coef_ready_q;
  logic [3:0] coef_requested_q;
  logic [3:0] coef_missed_q;
  logic [1:0] coef_settle_q [4];
  logic [7:0] mask_fixed;
  logic [3:0] coef_take;
  logic       coef_take_set [4];
  logic [3:0] coef_drop;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      mask_fixed[x] = (entry_q[x].state == ENTRY_CLAIM) | (entry_q[x].state == ENTRY_ACTIVE)
                      | (entry_q[x].state == ENTRY_COMMIT) | (entry_q[x].state == ENTRY_LOOKUP);
    end
  end

  // The set claimed first takes a free register first.
  logic newest_set_q [4];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_sync_n) begin
        newest_set_q[e] <= 1'b0;
      end else if (claim_valid & (claim_index[2:1] == 2'(e))) begin
        newest_set_q[e] <= claim_index[0];
      end else if (job_take[e] & (job_op_q[e] == OP_DECODE)) begin
        newest_set_q[e] <= job_set_q[e];
      end
    end
  end

  // The register stays with its set while the set's DECODE waits in the job register, whatever
  // the entry does meanwhile. That entry counts as free, so it can be claimed and released again
  // before the engine takes the DECODE, which must still leave with these coefficients.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic owner_live;
      owner_live = mask_fixed[{2'(e), coef_set_q[e]}]
                   | (job_valid_q[e] & (job_op_q[e] == OP_DECODE) & (job_set_q[e] == coef_set_q[e]));
      coef_drop[e] = coef_owned_q[e] & (~owner_live | (job_take[e] & (job_op_q[e] == OP_DECODE)));
      coef_take[e] = ~coef_owned_q[e] & (mask_fixed[2 * e] | mask_fixed[2 * e + 1]);
      if (mask_fixed[2 * e] & mask_fixed[2 * e + 1]) begin
        coef_take_set[e] = ~newest_set_q[e];
      end else begin
        coef_take_set[e] = mask_fixed[2 * e + 1];
      end
    end
  end

  // matrix lookups: one request register, responses come back in request order
  logic       request_pick_valid;
  logic [1:0] request_pick;
  logic [7:0] retry_tick_q;

  always_comb begin
    request_pick_valid = 1'b0;
    request_pick = '0;
    for (int e = 3; e >= 0; e--) begin
      if (coef_owned_q[e] & ~coef_drop[e] & ~coef_ready_q[e] & ~coef_requested_q[e] & ~coef_missed_q[e]) begin
        request_pick_valid = 1'b1;
        request_pick = 2'(e);
      end
    end
  end

  logic request_load;

  assign request_load = ~mtx_req_valid | mtx_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mtx_req_valid <= 1'b0;
      retry_tick_q <= '0;
    end else begin
      retry_tick_q <= retry_tick_q + 8'd1;
      if (request_load) begin
        mtx_req_valid <= request_pick_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load & request_pick_valid) begin
      mtx_req_mask <= coef_mask_q[request_pick];
      mtx_req_id <= {3'd0, coef_tag_q[request_pick], request_pick, coef_set_q[request_pick]};
    end
  end

  // A response counts only for the current owner, so one for an earlier owner of the register
  // is dropped.
  logic [1:0] response_engine;
  logic       response_current;

  assign response_engine = mtx_rsp_id[2:1];
  assign response_current = mtx_rsp_valid & (mtx_rsp_id[7:5] == 3'd0) & coef_owned_q[response_engine]
                            & ~coef_drop[response_engine] & coef_requested_q[response_engine]
                            & (mtx_rsp_id[0] == coef_set_q[response_engine])
                            & (mtx_rsp_id[4:3] == coef_tag_q[response_engine]);

  // A committed set is parked until its own coefficients are in the register (see view_parked), and
  // the coefficients come only with a hit. The DECODE waits three cycles after each hit, so an
  // abandon decided on the parked flag reaches the set before the DECODE can.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_sync_n) begin
        coef_settle_q[e] <= '0;
      end else if (response_current & mtx_rsp_hit & (response_engine == 2'(e))) begin
        coef_settle_q[e] <= 2'd3;
      end else if (coef_settle_q[e] != 2'd0) begin
        coef_settle_q[e] <= coef_settle_q[e] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_sync_n) begin
        coef_owned_q[e] <= 1'b0;
        coef_set_q[e] <= 1'b0;
        coef_tag_q[e] <= '0;
        coef_ready_q[e] <= 1'b0;
        coef_requested_q[e] <= 1'b0;
        coef_missed_q[e] <= 1'b0;
      end else if (coef_drop[e]) begin
        coef_owned_q[e] <= 1'b0;
        coef_ready_q[e] <= 1'b0;
        coef_requested_q[e] <= 1'b0;
        coef_missed_q[e] <= 1'b0;
      end else if (coef_take[e]) begin
        coef_owned_q[e] <= 1'b1;
        coef_set_q[e] <= coef_take_set[e];
        coef_mask_q[e] <= entry_q[{2'(e), coef_take_set[e]}].mask;
        coef_tag_q[e] <= coef_tag_q[e] + 2'd1;
      end else begin
        if (request_load & request_pick_valid & (request_pick == 2'(e))) begin
          coef_requested_q[e] <= 1'b1;
        end
        if (response_current & (response_engine == 2'(e))) begin
          coef_requested_q[e] <= 1'b0;
          coef_ready_q[e] <= mtx_rsp_hit;
          coef_missed_q[e] <= ~mtx_rsp_hit;
        end
        if (coef_missed_q[e] & (retry_tick_q == 8'd0)) begin
          coef_missed_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (response_current & mtx_rsp_hit & (response_engine == 2'(e))) begin
        job_coef_q[e] <= mtx_rsp_coef;
      end
    end
  end

  // Committed sets whose decode has not started: the set is committed and its coefficients are not
  // in its engine's register, because the register is held by the engine's other set, or the lookup
  // is still out, or it missed and waits for firmware. Such a set cannot load its DECODE, and once
  // the coefficients are in, its DECODE loads after the settle time.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      if (!rst_sync_n) begin
        view_parked[x] <= 1'b0;
      end else begin
        view_parked[x] <= (entry_q[x].state == ENTRY_LOOKUP)
                          & ~(coef_owned_q[x / 2] & (coef_set_q[x / 2] == x[0]) & coef_ready_q[x / 2]);
      end
    end
  end

  // Survivor deadline of each set, in cycles. It restarts at the claim and at each survivor read
  // that the set hands to the port, and it runs only while all the set's reads have been handed
  // over and the ports hold nothing back (port_held covers sdat_ready low and a request waiting
  // on sreq_ready). Time in which the block itself holds the set back is not charged to the
  // transport.
  logic [15:0] survivor_age_q [8];
  logic [7:0]  survivor_sent;
  logic [7:0]  survivor_restart;
  logic [7:0]  survivor_waiting;
  logic [7:0]  survivor_due;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic in_request;
      in_request = sreq_valid & (sreq_tag[TAG_KIND_LSB +: 2] == KIND_SURVIVOR)
                   & ({sreq_tag[TAG_ENGINE_LSB +: 2], sreq_tag[TAG_SET_BIT]} == 3'(x));
      survivor_sent[x] = in_request & sreq_ready;
      survivor_restart[x] = survivor_sent[x] | (claim_valid & (claim_index == 3'(x))) | chain_reload[x];
      survivor_waiting[x] = (entry_q[x].state == ENTRY_ACTIVE) & entry_q[x].claimed & (entry_q[x].to_issue == 16'd0)
                            & ~in_request;
      survivor_due[x] = at_least({16'd0, survivor_age_q[x]}, {16'd0, cfg_deadline});
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      if (!rst_sync_n) begin
        survivor_age_q[x] <= '0;
        view_late[x] <= 1'b0;
      end else begin
        if (survivor_restart[x]) begin
          survivor_age_q[x] <= '0;
        end else if (survivor_waiting[x] & ~port_held & ~survivor_due[x]) begin
          survivor_age_q[x] <= survivor_age_q[x] + 16'd1;
        end
        view_late[x] <= ~survivor_restart[x] & survivor_waiting[x] & survivor_due[x];
      end
    end
  end

  // decode order per landing set, for mapping done_* back to the slot
  logic [7:0] done_fifo_q [8][4];
  logic [1:0] done_read_q [8];
  logic [1:0] done_write_q [8];
  logic [2:0] done_index;

  assign done_index = {done_engine, done_set};

  // A CLEAR wipes the valid bits of its set, so it waits until every DECODE sent to that set has
  // ended; otherwise it would remove words that a running decode has still to read.
  logic [7:0] decode_busy;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      decode_busy[x] = (done_write_q[x] != done_read_q[x])
                       | (job_valid_q[x / 2] & (job_op_q[x / 2] == OP_DECODE) & (job_set_q[x / 2] == x[0]));
    end
  end

  // done events waiting for the decide pipeline
  logic [7:0] done_event_q [4];
  logic [1:0] done_event_read_q;
  logic [1:0] done_event_write_q;
  logic [2:0] done_event_count_q;

  // event choice: done first, then the entries
  logic       entry_event_valid;
  logic [2:0] entry_event_pick;

  always_comb begin
    entry_event_valid = 1'b0;
    entry_event_pick = '0;
    for (int x = 7; x >= 0; x--) begin
      if (entry_q[x].crc_pending | (entry_q[x].commit_pending & (entry_q[x].commit_wait == 6'd0))) begin
        entry_event_valid = 1'b1;
        entry_event_pick = 3'(x);
      end
    end
  end

  // The event leaves from a register, which the decide pipeline reads in cycle 0 for the context
  // bank's address. The register is loaded only when empty, so the accept reaches no further than
  // its valid flag, and the event's source is consumed as it is loaded. An event that waits there while its
  // set changes is one the decide rules already drop by the set, attempt and count it carries.
  logic event_load;
  logic done_event_pop;
  logic entry_event_taken;

  assign event_load = ~event_valid;
  assign done_event_pop = event_load & (done_event_count_q != 3'd0);
  assign entry_event_taken = event_load & (done_event_count_q == 3'd0) & entry_event_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_valid <= 1'b0;
    end else if (event_load) begin
      event_valid <= (done_event_count_q != 3'd0) | entry_event_valid;
    end else if (event_accept) begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_load) begin
      event_kind <= EVENT_DONE;
      event_slot <= done_event_q[done_event_read_q];
      event_index <= entry_event_pick;
      event_attempt <= entry_q[entry_event_pick].attempt;
      event_count <= entry_q[entry_event_pick].count;
      event_shard <= entry_q[entry_event_pick].crc_shard;
      if (done_event_count_q == 3'd0) begin
        event_kind <= entry_q[entry_event_pick].crc_pending ? EVENT_CRC : EVENT_COMMIT;
        event_slot <= entry_q[entry_event_pick].slot;
      end
    end
  end

  // job register loads
  logic [3:0] load_claim;
  logic [3:0] load_clear;
  logic [3:0] load_entry_set;
  logic [3:0] new_claim;
  logic [3:0] load_decode;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic       free_register;
      logic [1:0] want_clear;
      logic [1:0] want_claim;
      logic       want_decode;
      free_register = ~job_valid_q[e] | job_take[e];
      for (int k = 0; k < 2; k++) begin
        want_clear[k] = (entry_q[2 * e + k].state == ENTRY_CLEAR) & ~decode_busy[2 * e + k];
        want_claim[k] = (entry_q[2 * e + k].state == ENTRY_CLAIM);
      end
      want_decode = coef_owned_q[e] & coef_ready_q[e] & ~coef_drop[e] & (coef_settle_q[e] == 2'd0)
                    & (entry_q[{2'(e), coef_set_q[e]}].state == ENTRY_LOOKUP);
      load_claim[e] = 1'b0;
      load_clear[e] = 1'b0;
      load_entry_set[e] = 1'b0;
      new_claim[e] = 1'b0;
      load_decode[e] = 1'b0;
      if (free_register) begin
        if (claim_valid & (claim_index[2:1] == 2'(e))) begin
          load_claim[e] = 1'b1;
          new_claim[e] = 1'b1;
          load_entry_set[e] = claim_index[0];
        end else if (want_decode) begin
          load_decode[e] = 1'b1;
          load_entry_set[e] = coef_set_q[e];
        end else if (want_clear != 2'b00) begin
          load_clear[e] = 1'b1;
          load_entry_set[e] = ~want_clear[0];
        end else if (want_claim != 2'b00) begin
          load_claim[e] = 1'b1;
          load_entry_set[e] = ~want_claim[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      job_valid_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (load_decode[e] | load_claim[e] | load_clear[e]) begin
          job_valid_q[e] <= 1'b1;
        end else if (job_take[e]) begin
          job_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  // The op fields are reset as well, so the job ports are never unknown after reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      logic [2:0] x;
      x = {2'(e), load_entry_set[e]};
      if (!rst_sync_n) begin
        job_op_q[e] <= OP_CLEAR;
        job_set_q[e] <= 1'b0;
        job_rows_q[e] <= '0;
        job_owner_q[e] <= '0;
        job_meta_q[e] <= '0;
      end else begin
        if (load_decode[e]) begin
          job_op_q[e] <= OP_DECODE;
          job_set_q[e] <= load_entry_set[e];
          job_rows_q[e] <= entry_q[x].rows;
          job_meta_q[e] <= {entry_rows[x], entry_q[x].segment, entry_q[x].parent};
          job_slot_q[e] <= entry_q[x].slot;
        end else if (load_clear[e]) begin
          job_op_q[e] <= OP_CLEAR;
          job_set_q[e] <= load_entry_set[e];
        end else if (new_claim[e]) begin
          job_op_q[e] <= OP_CLAIM;
          job_set_q[e] <= load_entry_set[e];
          job_owner_q[e] <= {claim_attempt, claim_gen, claim_slot, claim_segment};
        end else if (load_claim[e]) begin
          job_op_q[e] <= OP_CLAIM;
          job_set_q[e] <= load_entry_set[e];
          job_owner_q[e] <= {entry_q[x].attempt, entry_q[x].gen, entry_q[x].slot, entry_q[x].segment};
        end
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int x = 0; x < 8; x++) begin
        entry_q[x] <= '0;
        entry_q[x].state <= ENTRY_FREE;
      end
    end else begin
      for (int x = 0; x < 8; x++) begin
        int e;
        e = x / 2;

        // survivor read issued
        if (read_grant[x]) begin
          entry_q[x].to_issue[cand_shard[x]] <= 1'b0;
          if (cand_is_parity[x]) begin
            entry_q[x].parity_pos <= entry_q[x].parity_pos + 4'd1;
          end else begin
            entry_q[x].data_pos <= entry_q[x].data_pos + 4'd1;
          end
        end
        if (claim_taken[x] & (entry_q[x].state == ENTRY_ACTIVE)) begin
          entry_q[x].claimed <= 1'b1;
        end

        // landing reports of this set
        if (evt_land_valid[e] & (evt_land_set[e] == x[0]) & (entry_q[x].state == ENTRY_ACTIVE)
            & entry_q[x].claimed) begin
          if (evt_land_crc_ok[e]) begin
            entry_q[x].landed[evt_land_pos[4*e +: 4]] <= 1'b1;
          end else if (~entry_q[x].crc_pending) begin
            entry_q[x].crc_pending <= 1'b1;
            entry_q[x].crc_shard <= landed_shard[e];
          end
        end

        // every survivor landed with a good CRC: ask for the commit
        if ((entry_q[x].state == ENTRY_ACTIVE) & (entry_q[x].landed == 12'hFFF)
            & (entry_q[x].to_issue == 16'd0) & ~entry_q[x].crc_pending) begin
          entry_q[x].state <= ENTRY_COMMIT;
          entry_q[x].commit_pending <= 1'b1;
          entry_q[x].commit_wait <= '0;
        end
        if ((entry_q[x].state == ENTRY_COMMIT) & (entry_q[x].commit_wait != 6'd0)) begin
          entry_q[x].commit_wait <= entry_q[x].commit_wait - 6'd1;
          if (entry_q[x].commit_wait == 6'd1) begin
            entry_q[x].commit_pending <= 1'b1;
          end
        end
        if (entry_event_taken & (entry_event_pick == 3'(x))) begin
          if (entry_q[x].crc_pending) begin
            entry_q[x].crc_pending <= 1'b0;
          end else begin
            entry_q[x].commit_pending <= 1'b0;
            entry_q[x].commit_wait <= 6'd63;
          end
        end
        if (retry_valid & (retry_index == 3'(x)) & (entry_q[x].state == ENTRY_COMMIT)) begin
          entry_q[x].commit_pending <= 1'b0;
          entry_q[x].commit_wait <= 6'd16;
        end

        // commit: rows fixed, DECODE follows once the coefficients are in
        if (commit_valid & (commit_index == 3'(x)) & (entry_q[x].state == ENTRY_COMMIT)) begin
          entry_q[x].state <= ENTRY_LOOKUP;
          entry_q[x].commit_pending <= 1'b0;
          entry_q[x].chain <= commit_chain;
          for (int r = 0; r < 4; r++) begin
            entry_q[x].rows[r] <= (4'(r) < entry_erased[x]) & commit_rows[entry_rows[x][4*r +: 4]];
          end
        end

        if (load_decode[e] & (load_entry_set[e] == x[0])) begin
          entry_q[x].state <= ENTRY_DECODE;
        end

        // DECODE taken: the credit returns, or the next segment set of the slot follows at once
        if ((entry_q[x].state == ENTRY_DECODE) & job_take[e] & (job_op_q[e] == OP_DECODE)
            & (job_set_q[e] == x[0])) begin
          if (chain_reload[x]) begin
            entry_q[x].state <= ENTRY_CLAIM;
            entry_q[x].segment <= entry_q[x].segment + 4'd1;
            entry_q[x].count <= entry_q[x].count + 5'd1;
            entry_q[x].attempt <= 1'b1;
            entry_q[x].claimed <= 1'b0;
            entry_q[x].landed <= '0;
            entry_q[x].to_issue <= entry_survivors[x];
            entry_q[x].data_pos <= '0;
            entry_q[x].parity_pos <= 4'd12 - entry_erased[x];
          end else begin
            entry_q[x].state <= ENTRY_FREE;
          end
        end

        // CLAIM and CLEAR into the job register
        if ((load_claim[e] & ~new_claim[e]) & (load_entry_set[e] == x[0]) & (entry_q[x].state == ENTRY_CLAIM)) begin
          entry_q[x].state <= ENTRY_ACTIVE;
        end
        if (load_clear[e] & (load_entry_set[e] == x[0])) begin
          entry_q[x].state <= ENTRY_FREE;
        end

        // release by the decide stage
        if (release_valid & (release_index == 3'(x))) begin
          case (entry_q[x].state)
            ENTRY_CLAIM: begin
              entry_q[x].state <= (load_claim[e] & (load_entry_set[e] == x[0])) ? ENTRY_CLEAR : ENTRY_FREE;
            end
            ENTRY_ACTIVE, ENTRY_COMMIT: begin
              entry_q[x].state <= ENTRY_CLEAR;
              entry_q[x].to_issue <= '0;
              entry_q[x].crc_pending <= 1'b0;
              entry_q[x].commit_pending <= 1'b0;
            end
            ENTRY_LOOKUP: begin
              entry_q[x].chain <= 1'b0;
              if (release_drop) begin
                entry_q[x].state <= ENTRY_CLEAR;
              end
            end
            ENTRY_DECODE: entry_q[x].chain <= 1'b0;
            default: begin
            end
          endcase
        end

        if (fill_q[x]) begin
          entry_q[x].members <= survivors(entry_q[x].mask, entry_q[x].erased);
        end
        if (fill_rows_q[x]) begin
          entry_q[x].row_shards <= row_shards(entry_q[x].mask, low_erased_q[x]);
        end

        // new claim
        if (claim_valid & (claim_index == 3'(x))) begin
          entry_q[x].state <= new_claim[e] ? ENTRY_ACTIVE : ENTRY_CLAIM;
          entry_q[x].slot <= claim_slot;
          entry_q[x].gen <= claim_gen;
          entry_q[x].segment <= claim_segment;
          entry_q[x].segment_last <= claim_segment_last;
          entry_q[x].count <= claim_count;
          entry_q[x].attempt <= claim_attempt;
          entry_q[x].mask <= claim_mask;
          entry_q[x].handle <= claim_handle;
          entry_q[x].parent <= claim_parent;
          entry_q[x].claimed <= 1'b0;
          entry_q[x].to_issue <= claim_survivors;
          entry_q[x].data_pos <= '0;
          entry_q[x].parity_pos <= 4'd12 - claim_erased;
          entry_q[x].landed <= '0;
          entry_q[x].crc_pending <= 1'b0;
          entry_q[x].commit_pending <= 1'b0;
          entry_q[x].commit_wait <= '0;
          entry_q[x].chain <= 1'b0;
          entry_q[x].erased <= claim_erased;
        end
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      chain_reload[x] = (entry_q[x].state == ENTRY_DECODE) & job_take[x / 2] & (job_op_q[x / 2] == OP_DECODE)
                        & (job_set_q[x / 2] == x[0]) & entry_q[x].chain
                        & ~(release_valid & (release_index == 3'(x)));
    end
  end

  // done mapping
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int x = 0; x < 8; x++) begin
        done_read_q[x] <= '0;
        done_write_q[x] <= '0;
      end
      done_event_read_q <= '0;
      done_event_write_q <= '0;
      done_event_count_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (job_take[e] & (job_op_q[e] == OP_DECODE)) begin
          done_fifo_q[{2'(e), job_set_q[e]}][done_write_q[{2'(e), job_set_q[e]}]]
            <= job_slot_q[e];
          done_write_q[{2'(e), job_set_q[e]}] <= done_write_q[{2'(e), job_set_q[e]}] + 2'd1;
        end
      end
      if (done_valid) begin
        done_read_q[done_index] <= done_read_q[done_index] + 2'd1;
        done_event_q[done_event_write_q] <= done_fifo_q[done_index][done_read_q[done_index]];
        done_event_write_q <= done_event_write_q + 2'd1;
      end
      if (done_event_pop) begin
        done_event_read_q <= done_event_read_q + 2'd1;
      end
      done_event_count_q <= done_event_count_q + {2'd0, done_valid} - {2'd0, done_event_pop};
    end
  end

endmodule
