// Stripe tracker: splitter, 256 slots, the decide pipeline and the landing-set table. Slots come
// from the free slots of two context banks; the splitter issues original reads, the decide
// pipeline takes every completion and the internal events, and the set table runs the parity and
// survivor reads, matrix lookups and engine jobs of each segment set. Protocol fields of degraded
// reads are held in a 16-entry table beside the slot flops.
module ecr_tracker (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,
  input  logic          test_mode,

  // parent reads
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,

  // shard reads
  output logic          sreq_valid,
  input  logic          sreq_ready,
  output logic [127:0]  sreq_data,
  // the top's request port holds a read back on sreq_ready
  input  logic          sreq_held,
  input  logic          scpl_valid,
  input  logic [63:0]   scpl_data,
  input  logic          sdat_ready,

  // engines
  output logic [3:0]    job_valid,
  input  logic [3:0]    job_ready,
  output logic [7:0]    job_op,
  output logic [3:0]    job_set,
  output logic [15:0]   job_rows,
  output logic [59:0]   job_owner,
  output logic [1535:0] job_coef,
  output logic [143:0]  job_meta,
  input  logic [3:0]    evt_land_valid,
  input  logic [3:0]    evt_land_set,
  input  logic [15:0]   evt_land_pos,
  input  logic [3:0]    evt_land_crc_ok,

  // matrix cache
  output logic          mtx_req_valid,
  input  logic          mtx_req_ready,
  output logic [15:0]   mtx_req_mask,
  output logic [7:0]    mtx_req_id,
  input  logic          mtx_rsp_valid,
  input  logic          mtx_rsp_hit,
  input  logic [7:0]    mtx_rsp_id,
  input  logic [383:0]  mtx_rsp_coef,

  // merge
  input  logic          done_valid,
  input  logic [1:0]    done_engine,
  input  logic          done_set,
  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [63:0]   rec_data,

  // configuration and status
  input  logic [15:0]   cfg_deadline,
  input  logic [19:0]   cfg_abandon,
  input  logic [15:0]   cfg_quiet,
  input  logic          mbist_lock,
  output logic          slots_busy,
  output logic          cnt_stale_pulse,
  output logic          quiet_active,

  // context banks under test
  input  logic [1:0]    regfile_mbist_enable,
  input  logic [1:0]    regfile_mbist_write,
  input  logic [13:0]   regfile_mbist_address,
  input  logic [127:0]  regfile_mbist_write_data,
  output logic [127:0]  regfile_mbist_read_data
);

  import ecr_pkg::*;
  import ecr_tracker_pkg::*;

  // time base and quiet time
  logic [20:0] now_q;
  logic [15:0] quiet_count_q;
  logic [14:0] now_tick;

  logic [15:0] quiet_limit_q;

  always_ff @(posedge clk) begin
    quiet_limit_q <= cfg_quiet;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      now_q <= '0;
      quiet_count_q <= '0;
      quiet_active <= 1'b1;
    end else begin
      now_q <= 21'(add_fast({11'd0, now_q}, 32'd0, 1'b1));
      if (quiet_active) begin
        if (at_least({16'd0, quiet_count_q}, {16'd0, quiet_limit_q})) begin
          quiet_active <= 1'b0;
        end else begin
          quiet_count_q <= 16'(add_fast({16'd0, quiet_count_q}, 32'd0, 1'b1));
        end
      end
    end
  end

  assign now_tick = now_q[20:6];

  // Descriptors are taken a cycle after the quiet time ends, from a flag of the splitter's own, which
  // keeps desc_ready off the quiet flag's wide fan-out.
  logic descriptors_open_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      descriptors_open_q <= 1'b0;
    end else begin
      descriptors_open_q <= ~quiet_active;
    end
  end

  // free slots
  logic [1:0] free_empty;
  logic [7:0] free_head [2];
  logic [7:0] free_count [2];
  logic [1:0] free_pop;
  logic       scan_free_push;
  logic [7:0] scan_write_slot;
  logic [255:0] scan_write_select;
  logic [255:0] free_map;
  logic         alloc_valid;
  logic [7:0]   alloc_slot;
  logic [255:0] alloc_select;

  for (genvar b = 0; b < 2; b++) begin : g_free
    logic [127:0] bank_map;

    always_comb begin
      for (int i = 0; i < 128; i++) begin
        bank_map[i] = free_map[2 * i + b];
      end
    end

    ecr_tracker_free_fifo #(
      .BANK(1'(b))
    ) u_free (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .free_map(bank_map),
      .taken_valid(alloc_valid & (alloc_slot[0] == 1'(b))),
      .taken_index(alloc_slot[7:1]),
      .push(scan_free_push & (scan_write_slot[0] == 1'(b))),
      .pop(free_pop[b]),
      .head_slot(free_head[b]),
      .empty(free_empty[b]),
      .count(free_count[b])
    );
  end

  // splitter
  logic          splitter_taking;
  logic          slots_held;
  logic          want_event_valid;
  logic [7:0]    want_event_slot;
  logic          want_event_accept;
  logic          write_bank_valid;
  logic          write_bank;
  logic [15:0]   alloc_parent;
  logic [1:0]    alloc_gen;
  logic [63:0]   alloc_context;
  logic          read_valid;
  logic [127:0]  read_data;
  logic          read_grant;
  logic [7:0]    slot_read;
  logic          slot_issuing;
  logic          split_record_valid;
  logic [63:0]   split_record_data;
  logic          split_record_grant;
  logic [3:0]    record_count;
  logic          decide_record_valid;
  logic [63:0]   decide_record_data;

  assign split_record_grant = ({1'b0, record_count} + {4'd0, decide_record_valid}) <= 5'd7;

  ecr_splitter u_splitter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .accept_enable(descriptors_open_q & ~mbist_lock),
    .taking(splitter_taking),
    .write_bank_valid(write_bank_valid),
    .write_bank(write_bank),
    .free_empty(free_empty),
    .free_head0(free_head[0]),
    .free_head1(free_head[1]),
    .free_pop(free_pop),
    .free_count0(free_count[0]),
    .free_count1(free_count[1]),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_select(alloc_select),
    .alloc_parent(alloc_parent),
    .alloc_gen(alloc_gen),
    .alloc_context(alloc_context),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_grant(read_grant),
    .lookup_slot(slot_read),
    .lookup_issuing(slot_issuing),
    .record_valid(split_record_valid),
    .record_data(split_record_data),
    .record_grant(split_record_grant)
  );

  // request arbiter
  logic [7:0]    set_read_valid;
  logic [7:0]    set_read_fast;
  logic [7:0]    set_read_soon;
  logic [1023:0] set_read_data;
  logic [7:0]    set_read_grant;
  logic          issued_valid;
  logic [7:0]    issued_slot;
  logic [7:0]    issued_slot_copy;
  logic          issued_survivor;

  ecr_tracker_arbiter u_arbiter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .set_valid(set_read_valid),
    .set_fast(set_read_fast),
    .set_soon(set_read_soon),
    .job_ready(job_ready),
    .set_data(set_read_data),
    .set_grant(set_read_grant),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_grant(read_grant),
    .sreq_valid(sreq_valid),
    .sreq_ready(sreq_ready),
    .sreq_data(sreq_data),
    .issued_valid(issued_valid),
    .issued_slot(issued_slot),
    .issued_slot_copy(issued_slot_copy)
  );

  assign issued_survivor = (sreq_data[TAG_KIND_LSB +: 2] == KIND_SURVIVOR);

  // slot flops and degraded table
  slot_fields_t slot_fields;
  logic         slot_entry_hit;
  logic [3:0]   slot_entry;
  logic [1:0]   slot_state;
  logic [1:0]   slot_gen;
  logic [15:0]  slot_parent;
  logic         entry_free;
  logic [3:0]   entry_free_index;
  logic         decide_write;
  logic [7:0]   decide_slot;
  logic [255:0] decide_select;
  slot_fields_t decide_fields;
  logic         decide_rearm;
  logic         decide_recheck;
  logic         decide_entry_write;
  logic         decide_entry_alloc;
  logic         decide_entry_hit;
  logic [3:0]   decide_entry;
  logic         retire_valid;
  logic [7:0]   retire_slot;
  logic         retire_survivor;
  logic [3:0]   retire_entry;
  logic         scan_write;
  logic [1:0]   scan_write_state;
  logic         scan_rearm;
  logic [7:0]   scan_slot;
  logic [255:0] scan_select;
  logic [1:0]   scan_state;
  logic [14:0]  scan_stamp;
  logic         scan_outstanding_zero;
  logic         scan_quarantine;
  logic         scan_want_quiet;
  logic         scan_idle;
  logic         scan_one_job;
  logic         scan_parked;
  logic [63:0]  view_slot;
  logic [7:0]   view_parked;
  logic [7:0]   view_late;
  logic         scan_want;
  logic         scan_recheck;
  logic [15:0]  entry_want;
  logic [127:0] entry_slot;
  logic [255:0] slot_recheck;

  ecr_tracker_slots u_slots (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .now_tick(now_tick),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_select(alloc_select),
    .alloc_parent(alloc_parent),
    .alloc_gen(alloc_gen),
    .issued_valid(issued_valid),
    .issued_slot(issued_slot),
    .issued_survivor(issued_survivor),
    .decide_write(decide_write),
    .decide_slot(decide_slot),
    .decide_select(decide_select),
    .decide_fields(decide_fields),
    .decide_rearm(decide_rearm),
    .decide_recheck(decide_recheck),
    .decide_entry_write(decide_entry_write),
    .decide_entry_alloc(decide_entry_alloc),
    .decide_entry_hit(decide_entry_hit),
    .decide_entry(decide_entry),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .retire_survivor(retire_survivor),
    .retire_entry(retire_entry),
    .scan_write(scan_write),
    .scan_write_slot(scan_write_slot),
    .scan_write_select(scan_write_select),
    .scan_write_state(scan_write_state),
    .scan_rearm(scan_rearm),
    .read_slot(slot_read),
    .read_fields(slot_fields),
    .read_entry_hit(slot_entry_hit),
    .read_entry(slot_entry),
    .read_state(slot_state),
    .read_gen(slot_gen),
    .read_parent(slot_parent),
    .entry_free(entry_free),
    .entry_free_index(entry_free_index),
    .scan_slot(scan_slot),
    .scan_select(scan_select),
    .scan_state(scan_state),
    .scan_stamp(scan_stamp),
    .scan_outstanding_zero(scan_outstanding_zero),
    .scan_quarantine(scan_quarantine),
    .scan_want_quiet(scan_want_quiet),
    .scan_idle(scan_idle),
    .scan_one_job(scan_one_job),
    .scan_want(scan_want),
    .scan_recheck(scan_recheck),
    .recheck(slot_recheck),
    .entry_want(entry_want),
    .entry_slot(entry_slot),
    .free_map(free_map),
    .slots_busy(slots_held)
  );

  // An MBIST start checks slots_busy, so it also covers a descriptor taken in this cycle.
  assign slots_busy = slots_held | splitter_taking;

  // A slot whose only job is a parked decode (committed, its coefficients not yet in its engine's
  // register) has no decode running, so the scanner may abandon it.
  always_comb begin
    scan_parked = 1'b0;
    for (int x = 0; x < 8; x++) begin
      scan_parked = scan_parked | (view_parked[x] & (view_slot[8*x +: 8] == scan_slot));
    end
    scan_parked = scan_parked & scan_one_job;
  end

  // deadline scanner
  logic       set_any_free;
  logic       scan_event_valid;
  logic [2:0] scan_event_kind;
  logic [7:0] scan_event_slot;
  logic       scan_event_quiet;
  logic       scan_event_accept;

  ecr_tracker_scanner u_scanner (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .now_tick(now_tick),
    .cfg_deadline(cfg_deadline),
    .cfg_abandon(cfg_abandon),
    .cfg_quiet(cfg_quiet),
    .read_slot(scan_slot),
    .read_select(scan_select),
    .read_state(scan_state),
    .read_stamp(scan_stamp),
    .read_outstanding_zero(scan_outstanding_zero),
    .read_quarantine(scan_quarantine),
    .read_want_quiet(scan_want_quiet),
    .read_idle(scan_idle | scan_parked),
    .read_want(scan_want),
    .read_recheck(scan_recheck),
    .set_free(set_any_free),
    .write_valid(scan_write),
    .write_slot(scan_write_slot),
    .write_select(scan_write_select),
    .write_state(scan_write_state),
    .write_rearm(scan_rearm),
    .free_push(scan_free_push),
    .issued_valid(issued_valid),
    .issued_slot(issued_slot),
    .event_valid(scan_event_valid),
    .event_kind(scan_event_kind),
    .event_slot(scan_event_slot),
    .event_quiet(scan_event_quiet),
    .event_accept(scan_event_accept)
  );

  // slots waiting for a landing set
  ecr_tracker_wants u_wants (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .want(entry_want),
    .want_slot(entry_slot),
    .set_free(set_any_free),
    .recheck(slot_recheck),
    .entry_free(entry_free),
    .event_valid(want_event_valid),
    .event_slot(want_event_slot),
    .event_accept(want_event_accept)
  );

  // landing-set table
  logic         claim_valid;
  logic [2:0]   claim_index;
  logic [7:0]   claim_slot;
  logic [1:0]   claim_gen;
  logic [3:0]   claim_segment;
  logic [3:0]   claim_segment_last;
  logic [4:0]   claim_count;
  logic         claim_attempt;
  logic [15:0]  claim_mask;
  logic [3:0]   claim_erased;
  logic [23:0]  claim_handle;
  logic [15:0]  claim_parent;
  logic         release_valid;
  logic [2:0]   release_index;
  logic         release_drop;
  logic         commit_valid;
  logic [2:0]   commit_index;
  logic [11:0]  commit_rows;
  logic         commit_chain;
  logic         retry_valid;
  logic [2:0]   retry_index;
  logic         alloc_set_valid;
  logic [2:0]   alloc_set_index;
  logic [127:0] view_mask;
  logic [95:0]  view_landed;
  logic         set_event_valid;
  logic [2:0]   set_event_kind;
  logic [7:0]   set_event_slot;
  logic [2:0]   set_event_index;
  logic         set_event_attempt;
  logic [4:0]   set_event_count;
  logic [3:0]   set_event_shard;
  logic         set_event_accept;

  // Survivor deadlines stop while the ports hold survivor traffic back.
  logic port_held_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_held_q <= 1'b1;
    end else begin
      port_held_q <= ~sdat_ready | sreq_held;
    end
  end

  ecr_tracker_sets u_sets (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .cfg_deadline(cfg_deadline),
    .sreq_valid(sreq_valid),
    .sreq_ready(sreq_ready),
    .sreq_tag(sreq_data[31:0]),
    .port_held(port_held_q),
    .claim_valid(claim_valid),
    .claim_index(claim_index),
    .claim_slot(claim_slot),
    .claim_gen(claim_gen),
    .claim_segment(claim_segment),
    .claim_segment_last(claim_segment_last),
    .claim_count(claim_count),
    .claim_attempt(claim_attempt),
    .claim_mask(claim_mask),
    .claim_erased(claim_erased),
    .claim_handle(claim_handle),
    .claim_parent(claim_parent),
    .release_valid(release_valid),
    .release_index(release_index),
    .release_drop(release_drop),
    .commit_valid(commit_valid),
    .commit_index(commit_index),
    .commit_rows(commit_rows),
    .commit_chain(commit_chain),
    .retry_valid(retry_valid),
    .retry_index(retry_index),
    .alloc_valid(alloc_set_valid),
    .alloc_index(alloc_set_index),
    .any_free(set_any_free),
    .view_mask(view_mask),
    .view_landed(view_landed),
    .view_slot(view_slot),
    .view_parked(view_parked),
    .view_late(view_late),
    .read_valid(set_read_valid),
    .read_fast(set_read_fast),
    .read_soon(set_read_soon),
    .read_data(set_read_data),
    .read_grant(set_read_grant),
    .event_valid(set_event_valid),
    .event_kind(set_event_kind),
    .event_slot(set_event_slot),
    .event_index(set_event_index),
    .event_attempt(set_event_attempt),
    .event_count(set_event_count),
    .event_shard(set_event_shard),
    .event_accept(set_event_accept),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_op(job_op),
    .job_set(job_set),
    .job_rows(job_rows),
    .job_owner(job_owner),
    .job_coef(job_coef),
    .job_meta(job_meta),
    .evt_land_valid(evt_land_valid),
    .evt_land_set(evt_land_set),
    .evt_land_pos(evt_land_pos),
    .evt_land_crc_ok(evt_land_crc_ok),
    .mtx_req_valid(mtx_req_valid),
    .mtx_req_ready(mtx_req_ready),
    .mtx_req_mask(mtx_req_mask),
    .mtx_req_id(mtx_req_id),
    .mtx_rsp_valid(mtx_rsp_valid),
    .mtx_rsp_hit(mtx_rsp_hit),
    .mtx_rsp_id(mtx_rsp_id),
    .mtx_rsp_coef(mtx_rsp_coef),
    .done_valid(done_valid),
    .done_engine(done_engine),
    .done_set(done_set)
  );

  // decide pipeline
  ecr_tracker_pipe u_pipe (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .quiet_active(quiet_active),
    .scpl_valid(scpl_valid),
    .scpl_data(scpl_data),
    .cnt_stale_pulse(cnt_stale_pulse),
    .set_event_valid(set_event_valid),
    .set_event_kind(set_event_kind),
    .set_event_slot(set_event_slot),
    .set_event_index(set_event_index),
    .set_event_attempt(set_event_attempt),
    .set_event_count(set_event_count),
    .set_event_shard(set_event_shard),
    .set_event_accept(set_event_accept),
    .scan_event_valid(scan_event_valid),
    .scan_event_kind(scan_event_kind),
    .scan_event_slot(scan_event_slot),
    .scan_event_quiet(scan_event_quiet),
    .scan_event_accept(scan_event_accept),
    .want_event_valid(want_event_valid),
    .want_event_slot(want_event_slot),
    .want_event_accept(want_event_accept),
    .issued_valid(issued_valid),
    .issued_slot(issued_slot),
    .issued_slot_copy(issued_slot_copy),
    .write_bank_valid(write_bank_valid),
    .write_bank(write_bank),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_context(alloc_context),
    .slot_read(slot_read),
    .slot_fields(slot_fields),
    .slot_entry_hit(slot_entry_hit),
    .slot_entry(slot_entry),
    .slot_state(slot_state),
    .slot_gen(slot_gen),
    .slot_parent(slot_parent),
    .slot_issuing(slot_issuing),
    .entry_free(entry_free),
    .entry_free_index(entry_free_index),
    .decide_write(decide_write),
    .decide_slot(decide_slot),
    .decide_select(decide_select),
    .decide_fields(decide_fields),
    .decide_rearm(decide_rearm),
    .decide_recheck(decide_recheck),
    .decide_entry_write(decide_entry_write),
    .decide_entry_alloc(decide_entry_alloc),
    .decide_entry_hit(decide_entry_hit),
    .decide_entry(decide_entry),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .retire_survivor(retire_survivor),
    .retire_entry(retire_entry),
    .alloc_set_valid(alloc_set_valid),
    .alloc_set_index(alloc_set_index),
    .view_mask(view_mask),
    .view_landed(view_landed),
    .view_slot(view_slot),
    .view_parked(view_parked),
    .view_late(view_late),
    .claim_valid(claim_valid),
    .claim_index(claim_index),
    .claim_slot(claim_slot),
    .claim_gen(claim_gen),
    .claim_segment(claim_segment),
    .claim_segment_last(claim_segment_last),
    .claim_count(claim_count),
    .claim_attempt(claim_attempt),
    .claim_mask(claim_mask),
    .claim_erased(claim_erased),
    .claim_handle(claim_handle),
    .claim_parent(claim_parent),
    .release_valid(release_valid),
    .release_index(release_index),
    .release_drop(release_drop),
    .commit_valid(commit_valid),
    .commit_index(commit_index),
    .commit_rows(commit_rows),
    .commit_chain(commit_chain),
    .retry_valid(retry_valid),
    .retry_index(retry_index),
    .record_count(record_count),
    .record_valid(decide_record_valid),
    .record_data(decide_record_data),
    .regfile_mbist_enable(regfile_mbist_enable),
    .regfile_mbist_write(regfile_mbist_write),
    .regfile_mbist_address(regfile_mbist_address),
    .regfile_mbist_write_data(regfile_mbist_write_data),
    .regfile_mbist_read_data(regfile_mbist_read_data)
  );

  // records
  ecr_tracker_records u_records (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .decide_write(decide_record_valid),
    .decide_record(decide_record_data),
    .splitter_write(split_record_valid & split_record_grant),
    .splitter_record(split_record_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .count(record_count)
  );

endmodule
