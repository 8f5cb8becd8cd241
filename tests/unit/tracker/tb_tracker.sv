// Unit testbench of the stripe tracker with behavioural transport, engines, matrix cache and merge
`timescale 1ns / 1ps

module tb_tracker;

  import ecr_pkg::*;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;

  always #5 clk = ~clk;

  // DUT ports
  logic          desc_valid;
  logic          desc_ready;
  logic [127:0]  desc_data;
  logic          sreq_valid;
  logic          sreq_ready;
  logic [127:0]  sreq_data;
  logic          scpl_valid;
  logic [63:0]   scpl_data;
  logic [3:0]    job_valid;
  logic [3:0]    job_ready;
  logic [7:0]    job_op;
  logic [3:0]    job_set;
  logic [15:0]   job_rows;
  logic [59:0]   job_owner;
  logic [1535:0] job_coef;
  logic [143:0]  job_meta;
  logic [3:0]    evt_land_valid;
  logic [3:0]    evt_land_set;
  logic [15:0]   evt_land_pos;
  logic [3:0]    evt_land_crc_ok;
  logic          mtx_req_valid;
  logic          mtx_req_ready;
  logic [15:0]   mtx_req_mask;
  logic [7:0]    mtx_req_id;
  logic          mtx_rsp_valid;
  logic          mtx_rsp_hit;
  logic [7:0]    mtx_rsp_id;
  logic [383:0]  mtx_rsp_coef;
  logic          done_valid;
  logic [1:0]    done_engine;
  logic          done_set;
  logic          rec_valid;
  logic          rec_ready;
  logic [63:0]   rec_data;
  logic [15:0]   cfg_deadline;
  logic [19:0]   cfg_abandon;
  logic [15:0]   cfg_quiet;
  logic          mbist_lock;
  logic          slots_busy;
  logic          cnt_stale_pulse;
  logic          quiet_active;
  logic [127:0]  regfile_mbist_read_data;

  ecr_tracker dut (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .sreq_valid(sreq_valid),
    .sreq_ready(sreq_ready),
    .sreq_data(sreq_data),
    .sreq_held(sreq_valid & ~sreq_ready),
    .scpl_valid(scpl_valid),
    .scpl_data(scpl_data),
    .sdat_ready(1'b1),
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
    .done_set(done_set),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .cfg_deadline(cfg_deadline),
    .cfg_abandon(cfg_abandon),
    .cfg_quiet(cfg_quiet),
    .mbist_lock(mbist_lock),
    .slots_busy(slots_busy),
    .cnt_stale_pulse(cnt_stale_pulse),
    .quiet_active(quiet_active),
    .regfile_mbist_enable(2'b00),
    .regfile_mbist_write(2'b00),
    .regfile_mbist_address(14'd0),
    .regfile_mbist_write_data(128'd0),
    .regfile_mbist_read_data(regfile_mbist_read_data)
  );

  // ------------------------------------------------------------------
  // test knobs, set by each test
  int  orig_delay [16];
  bit  orig_error [16];
  bit  orig_lost [16];
  int  surv_delay;
  int  land_delay;
  bit  surv_error [16];
  int  surv_error_count [16];
  int  crc_bad_count [16];
  int  crc_bad_skip [16];
  int  slow_first_shard;
  int  slow_first_extra;
  bit  surv_lost [16];
  int  surv_lost_count [16];
  int  beat_extra_delay;
  int  decode_cycles;
  int  miss_count;
  logic [3:0] hold_job_ready;
  int  error_count;
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string msg);
    $display("ERROR t=%0d %s", cycle, msg);
    error_count++;
  endfunction

  // ------------------------------------------------------------------
  // transport stand-in
  typedef struct {
    longint      due;
    logic [63:0] data;
  } completion_t;

  typedef struct {
    longint      due;
    int          engine;
    int          set;
    int          pos;
    int          shard;
    logic [14:0] owner;
    bit          crc_ok;
  } landing_t;

  completion_t completion_queue [$];
  landing_t    landing_queue [$];
  longint      owner_issue [logic [17:0]];
  int          issued_shard [4][2][12];
  int          survivor_reads;
  int          original_reads;
  int          parity_reads;
  longint      first_survivor_cycle;
  longint      first_sreq_cycle;

  bit sreq_hold;

  assign sreq_ready = ~sreq_hold;

  always @(posedge clk) begin
    if (rst_sync_n && sreq_valid && sreq_ready) begin
      logic [31:0] tag;
      int shard;
      int kind;
      completion_t c;
      tag = sreq_data[31:0];
      shard = int'(tag[13:10]);
      kind = int'(tag[19:18]);
      if (first_sreq_cycle < 0) first_sreq_cycle = cycle;
      if (sreq_data[127:68] != 0 || tag[31:28] != 0) fail("reserved request bits set");
      if (kind == 0) begin
        original_reads++;
        if (tag[27:20] != 0) fail("original read with survivor fields");
        if (!orig_lost[shard]) begin
          c.due = cycle + orig_delay[shard];
          c.data = {30'd0, orig_error[shard] ? 2'd1 : 2'd0, tag};
          completion_queue.push_back(c);
        end
      end else if (kind == 1) begin
        landing_t l;
        bit lost;
        bit bad;
        survivor_reads++;
        if (shard >= 12) parity_reads++;
        if (first_survivor_cycle < 0) first_survivor_cycle = cycle;
        if (sreq_data[67:64] != 0) fail("survivor read of more than one segment");
        lost = surv_lost[shard] && surv_lost_count[shard] > 0;
        if (lost) surv_lost_count[shard]--;
        bad = surv_error[shard] && surv_error_count[shard] > 0;
        if (bad) surv_error_count[shard]--;
        if (!lost) begin
          c.due = cycle + surv_delay;
          c.data = {30'd0, bad ? 2'd1 : 2'd0, tag};
          completion_queue.push_back(c);
          if (!bad) begin
            l.due = cycle + land_delay + beat_extra_delay;
            l.engine = int'(tag[21:20]);
            l.set = int'(tag[22]);
            l.pos = int'(tag[26:23]);
            l.shard = shard;
            l.owner = {tag[27], tag[9:8], tag[7:0], tag[17:14]};
            if (crc_bad_skip[shard] > 0) begin
              l.crc_ok = 1'b1;
              crc_bad_skip[shard]--;
            end else begin
              l.crc_ok = !(crc_bad_count[shard] > 0);
              if (crc_bad_count[shard] > 0) crc_bad_count[shard]--;
            end
            if (shard == slow_first_shard) begin
              l.due += slow_first_extra;
              slow_first_shard = -1;
            end
            issued_shard[l.engine][l.set][l.pos] = shard;
            owner_issue[{tag[21:20], tag[22], l.owner}] = cycle;
            landing_queue.push_back(l);
          end
        end
      end else begin
        fail("request of a reserved kind");
      end
    end
  end

  // one completion a cycle, the oldest due first
  always @(posedge clk) begin
    int pick;
    scpl_valid <= 1'b0;
    pick = -1;
    for (int i = 0; i < completion_queue.size(); i++) begin
      if (completion_queue[i].due <= cycle && pick < 0) pick = i;
    end
    if (pick >= 0) begin
      scpl_valid <= 1'b1;
      scpl_data <= completion_queue[pick].data;
      completion_queue.delete(pick);
    end
  end

  // ------------------------------------------------------------------
  // engine stand-ins
  logic [14:0] owner [4][2];
  bit          owned [4][2];
  bit          present [4][2][12];
  int          decodes;
  int          clears;
  int          claims;

  typedef struct {
    longint      due;
    int          engine;
    int          set;
    logic [35:0] meta;
    logic [3:0]  rows;
  } job_t;

  job_t   decode_queue [$];
  job_t   decode_log [$];
  longint engine_free_at [4];

  assign job_ready = ~hold_job_ready;

  always @(posedge clk) begin
    evt_land_valid <= '0;
    if (rst_sync_n) begin
      for (int e = 0; e < 4; e++) begin
        if (job_valid[e] && job_ready[e]) begin
          int k;
          k = int'(job_set[e]);
          case (job_op[2*e +: 2])
            OP_CLAIM: begin
              claims++;
              if (owner_issue.exists({e[1:0], k[0], job_owner[15*e +: 15]})
                  && cycle - owner_issue[{e[1:0], k[0], job_owner[15*e +: 15]}] < longint'(cfg_quiet)) begin
                fail($sformatf("owner %h claimed again on engine %0d set %0d %0d cycles after its last read",
                               job_owner[15*e +: 15], e, k, cycle - owner_issue[{e[1:0], k[0], job_owner[15*e +: 15]}]));
              end
              owner[e][k] = job_owner[15*e +: 15];
              owned[e][k] = 1'b1;
            end
            OP_CLEAR: begin
              clears++;
              foreach (decode_queue[i]) begin
                if (decode_queue[i].engine == e && decode_queue[i].set == k) begin
                  fail($sformatf("CLEAR of engine %0d set %0d while its DECODE runs", e, k));
                end
              end
              owned[e][k] = 1'b0;
              for (int p = 0; p < 12; p++) present[e][k][p] = 1'b0;
            end
            OP_DECODE: begin
              job_t j;
              decodes++;
              for (int p = 0; p < 12; p++) begin
                if (!present[e][k][p]) fail($sformatf("DECODE on engine %0d set %0d without position %0d", e, k, p));
                present[e][k][p] = 1'b0;
              end
              if (job_rows[4*e +: 4] == 4'd0) fail("DECODE without a row");
              j.engine = e;
              j.set = k;
              j.meta = job_meta[36*e +: 36];
              j.rows = job_rows[4*e +: 4];
              if (engine_free_at[e] < cycle) engine_free_at[e] = cycle;
              engine_free_at[e] += decode_cycles;
              j.due = engine_free_at[e];
              decode_queue.push_back(j);
              decode_log.push_back(j);
              decode_seen(j);
            end
            default: fail("reserved job op");
          endcase
        end
      end
      // landing reports, one per engine a cycle
      for (int e = 0; e < 4; e++) begin
        int pick;
        pick = -1;
        for (int i = 0; i < landing_queue.size(); i++) begin
          if (landing_queue[i].due <= cycle && landing_queue[i].engine == e && pick < 0) pick = i;
        end
        if (pick >= 0) begin
          landing_t l;
          l = landing_queue[pick];
          landing_queue.delete(pick);
          if (owned[e][l.set] && owner[e][l.set] == l.owner) begin
            if (present[e][l.set][l.pos]) fail("second landing on a valid position");
            if (issued_shard[e][l.set][l.pos] != l.shard) begin
              fail($sformatf("shard %0d of an old read lands at position %0d of engine %0d set %0d",
                             l.shard, l.pos, e, l.set));
            end
            if (l.crc_ok) present[e][l.set][l.pos] = 1'b1;
            evt_land_valid[e] <= 1'b1;
            evt_land_set[e] <= 1'(l.set);
            evt_land_pos[4*e +: 4] <= 4'(l.pos);
            evt_land_crc_ok[e] <= l.crc_ok;
          end
        end
      end
    end
  end

  // merge stand-in: done_* one at a time, records always taken
  always @(posedge clk) begin
    done_valid <= 1'b0;
    if (rst_sync_n) begin
      int pick;
      pick = -1;
      for (int i = 0; i < decode_queue.size(); i++) begin
        if (decode_queue[i].due <= cycle && pick < 0) pick = i;
      end
      if (pick >= 0) begin
        done_valid <= 1'b1;
        done_engine <= 2'(decode_queue[pick].engine);
        done_set <= 1'(decode_queue[pick].set);
        done_seen(decode_queue[pick]);
        decode_queue.delete(pick);
      end
    end
  end

  // matrix cache stand-in: three cycles, in order
  typedef struct {
    longint      due;
    logic [15:0] mask;
    logic [7:0]  id;
  } lookup_t;

  lookup_t lookup_queue [$];
  int      lookups;

  assign mtx_req_ready = 1'b1;

  always @(posedge clk) begin
    mtx_rsp_valid <= 1'b0;
    if (rst_sync_n) begin
      if (mtx_req_valid && mtx_req_ready) begin
        lookup_t q;
        q.due = cycle + 3;
        q.mask = mtx_req_mask;
        q.id = mtx_req_id;
        lookup_queue.push_back(q);
        lookups++;
      end
      if (lookup_queue.size() > 0 && lookup_queue[0].due <= cycle) begin
        mtx_rsp_valid <= 1'b1;
        mtx_rsp_id <= lookup_queue[0].id;
        mtx_rsp_hit <= (miss_count == 0);
        if (miss_count > 0) miss_count--;
        mtx_rsp_coef <= {24{lookup_queue[0].mask}};
        void'(lookup_queue.pop_front());
      end
    end
  end

  // ------------------------------------------------------------------
  // scoreboard per parent id
  typedef struct {
    bit          open;
    int          first;
    int          last;
    int          segment;
    int          segments;
    int          decodes_out;
    int          records;
    logic [63:0] record;
  } parent_t;

  parent_t parents [int];
  int      rebuilt_count [int];
  int      records_seen;

  function automatic void decode_seen(job_t j);
    int id;
    id = int'(j.meta[15:0]);
    if (!parents.exists(id)) begin
      fail($sformatf("DECODE for unknown parent %0d", id));
      return;
    end
    if (parents[id].records != 0) fail($sformatf("DECODE for parent %0d after its record", id));
    parents[id].decodes_out++;
    for (int r = 0; r < 4; r++) begin
      if (j.rows[r]) begin
        int s;
        s = int'(j.meta[20 + 4*r +: 4]);
        if (!rebuilt_count.exists(16 * id + s)) rebuilt_count[16 * id + s] = 0;
        rebuilt_count[16 * id + s]++;
      end
    end
  endfunction

  function automatic void done_seen(job_t j);
    int id;
    id = int'(j.meta[15:0]);
    if (parents.exists(id)) parents[id].decodes_out--;
  endfunction

  always @(posedge clk) begin
    if (rst_sync_n && rec_valid && rec_ready) begin
      int id;
      records_seen++;
      id = int'(rec_data[15:0]);
      if (!parents.exists(id)) begin
        fail($sformatf("record for unknown parent %0d", id));
      end else begin
        if (parents[id].decodes_out != 0) fail($sformatf("record of parent %0d before done of its jobs", id));
        parents[id].records++;
        parents[id].record = rec_data;
        if (parents[id].records > 1) fail($sformatf("second record for parent %0d", id));
        // every committed shard rebuilt once in every segment
        if (rec_data[18:16] == 3'd0) begin
          for (int s = 0; s < 12; s++) begin
            int want;
            int got;
            want = rec_data[32 + s] ? parents[id].segments : 0;
            got = rebuilt_count.exists(16 * id + s) ? rebuilt_count[16 * id + s] : 0;
            if (got != want) begin
              fail($sformatf("parent %0d shard %0d rebuilt %0d times, expected %0d", id, s, got, want));
            end
          end
        end
        if (rec_data[63:60] != 0 || rec_data[47:44] != 0 || rec_data[31:19] != 0) fail("record reserved bits set");
        if ((rec_data[59:48] & ~rec_data[43:32]) != 0) fail("superseded shard that is not rebuilt");
      end
    end
  end

  // ------------------------------------------------------------------
  // driver helpers
  task automatic defaults();
    for (int i = 0; i < 16; i++) begin
      orig_delay[i] = 40;
      orig_error[i] = 0;
      orig_lost[i] = 0;
      surv_error[i] = 0;
      surv_error_count[i] = 0;
      crc_bad_count[i] = 0;
      crc_bad_skip[i] = 0;
      surv_lost[i] = 0;
      surv_lost_count[i] = 0;
    end
    slow_first_shard = -1;
    slow_first_extra = 0;
    surv_delay = 40;
    land_delay = 36;
    beat_extra_delay = 0;
    decode_cycles = 30;
    miss_count = 0;
    hold_job_ready = 4'b0000;
    sreq_hold = 1'b0;
  endtask

  task automatic reset_dut(input int quiet);
    rst_sync_n = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    rec_ready = 1'b1;
    mbist_lock = 1'b0;
    cfg_quiet = 16'(quiet);
    completion_queue.delete();
    landing_queue.delete();
    decode_queue.delete();
    decode_log.delete();
    lookup_queue.delete();
    owner_issue.delete();
    parents.delete();
    rebuilt_count.delete();
    for (int e = 0; e < 4; e++) begin
      engine_free_at[e] = 0;
      for (int k = 0; k < 2; k++) begin
        owned[e][k] = 0;
        for (int p = 0; p < 12; p++) present[e][k][p] = 0;
      end
    end
    survivor_reads = 0;
    original_reads = 0;
    parity_reads = 0;
    decodes = 0;
    clears = 0;
    claims = 0;
    lookups = 0;
    records_seen = 0;
    first_survivor_cycle = -1;
    first_sreq_cycle = -1;
    repeat (4) @(posedge clk);
    rst_sync_n = 1'b1;
    @(negedge clk);
    if ($isunknown({desc_ready, sreq_valid, job_valid, job_op, job_set, job_rows, mtx_req_valid,
                    rec_valid, slots_busy, cnt_stale_pulse, quiet_active})) begin
      fail("control output unknown after reset");
    end
    while (quiet_active) @(posedge clk);
  endtask

  function automatic logic [127:0] descriptor(int first, int last, int segment, int segments, int id);
    logic [127:0] d;
    d = '0;
    d[23:0] = 24'h5A0000 + 24'(id);
    d[27:24] = 4'(first);
    d[31:28] = 4'(last);
    d[35:32] = 4'(segment);
    d[39:36] = 4'(segments - 1);
    d[55:40] = 16'(id);
    return d;
  endfunction

  // Descriptors change at the falling edge, where desc_ready is settled for the next rising edge.
  task automatic send(int first, int last, int segment, int segments, int id);
    parents[id] = '{open: 1, first: first, last: last, segment: segment, segments: segments,
                    decodes_out: 0, records: 0, record: '0};
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = descriptor(first, last, segment, segments, id);
    while (!desc_ready) @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic wait_records(int n, int limit);
    int waited;
    waited = 0;
    while (records_seen < n && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (records_seen < n) fail($sformatf("%0d of %0d records after %0d cycles", records_seen, n, limit));
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (slots_busy && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (slots_busy) fail($sformatf("slots still busy after %0d cycles", limit));
  endtask

  task automatic expect_record(int id, int status, logic [11:0] rebuilt, logic [11:0] superseded);
    logic [63:0] r;
    if (!parents.exists(id) || parents[id].records != 1) begin
      fail($sformatf("parent %0d has no record", id));
      return;
    end
    r = parents[id].record;
    if (r[18:16] != 3'(status) || r[43:32] != rebuilt || r[59:48] != superseded) begin
      fail($sformatf("parent %0d record status %0d rebuilt %03h superseded %03h, expected %0d %03h %03h",
                     id, r[18:16], r[43:32], r[59:48], status, rebuilt, superseded));
    end
  endtask

  `include "tracker_tests.svh"

endmodule
