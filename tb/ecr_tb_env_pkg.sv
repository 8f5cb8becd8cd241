// Parent-read table, transport settings and checks shared by the bench modules
`timescale 1ns / 1ps
package ecr_tb_env_pkg;
  import ecr_tb_ref_pkg::*;

  typedef enum int {
    ORIGINAL_OK,
    ORIGINAL_ERROR,
    ORIGINAL_LOST,
    ORIGINAL_LATE
  } original_fault_e;

  typedef enum int {
    SURVIVOR_OK,
    SURVIVOR_CRC,
    SURVIVOR_CRC_ONCE,
    SURVIVOR_LOST,
    SURVIVOR_LOST_ONCE,
    SURVIVOR_ERROR
  } survivor_fault_e;

  typedef enum int {
    OUTCOME_OK,
    OUTCOME_FAIL,
    OUTCOME_MALFORMED,
    OUTCOME_ANY
  } outcome_e;

  typedef class parent_read;
  parent_read parents [int];
  int handle_to_id [int];

  class parent_read;
    int id;
    int handle;
    int first_shard;
    int last_shard;
    int first_segment;
    int segment_count;
    logic [127:0] descriptor;
    original_fault_e original_fault [16];
    int late_delay [16];
    int late_after_trigger [16];
    int trigger_shard;
    bit triggered;
    logic [31:0] original_tag [16];
    int lost_answer_delay [16];
    survivor_fault_e survivor_fault [16];
    int original_latency;
    int latency_jitter;
    int survivor_latency_override;
    int survivor_completion_lead;
    outcome_e outcome;
    logic [7:0] fail_statuses;
    bit deadline_window;
    int expect_rebuilt;
    int trigger_beats;
    int error_in_slot;
    int error_shard;
    bit hold_answer [16];
    bit hold_beats [16];
    bit hold_survivor_answer [16];
    int survivor_delay [16];

    bit accepted;
    int accept_cycle;
    bit flushed;
    bit slot_known;
    int slot;
    int generation;
    bit original_issued [16];
    int original_issue_cycle [16];
    bit original_answered [16];
    int original_answer_cycle [16];
    bit original_answer_ok [16];
    bit original_answer_in_time [16];
    bit may_be_late [16];
    int survivor_attempts [16][16];
    bit [3:0] beats_seen [16][16];
    int survivor_reads;
    int last_issue_cycle;
    int last_data_cycle;
    bit record_seen;
    int record_cycle;
    logic [2:0] record_status;
    logic [11:0] record_rebuilt;
    int record_quiet;
    int first_segment_beats;
    int trigger_cycle;
    int last_answer_cycle;
    int first_data_cycle;

    // claims seen in the survivor tags, per segment: current owner, attempts used per engine
    int claim_owner [16];
    bit [1:0] attempts_used [16][4];
    bit read_in_claim [16][16];
    int claims [16];
    int restarts;
    string claim_log [$];

    function new(int id_value, int handle_value);
      id = id_value;
      handle = handle_value;
      first_shard = 0;
      last_shard = 11;
      first_segment = 0;
      segment_count = 1;
      descriptor = '0;
      original_latency = 40;
      latency_jitter = 7;
      survivor_latency_override = -1;
      survivor_completion_lead = -1;
      outcome = OUTCOME_OK;
      fail_statuses = 8'b0000_1110;
      deadline_window = 0;
      expect_rebuilt = -1;
      trigger_beats = -1;
      error_in_slot = -1;
      error_shard = 0;
      record_rebuilt = 0;
      record_quiet = 0;
      first_segment_beats = 0;
      trigger_cycle = -1;
      last_answer_cycle = -1;
      first_data_cycle = -1;
      restarts = 0;
      accepted = 0;
      accept_cycle = 0;
      flushed = 0;
      slot_known = 0;
      slot = 0;
      generation = 0;
      survivor_reads = 0;
      trigger_shard = -1;
      triggered = 0;
      last_issue_cycle = 0;
      last_data_cycle = 0;
      record_seen = 0;
      record_cycle = 0;
      record_status = 0;
      for (int s = 0; s < 16; s++) begin
        original_fault[s] = ORIGINAL_OK;
        late_delay[s] = 0;
        late_after_trigger[s] = -1;
        original_tag[s] = 0;
        lost_answer_delay[s] = 0;
        survivor_fault[s] = SURVIVOR_OK;
        original_issued[s] = 0;
        original_issue_cycle[s] = 0;
        original_answered[s] = 0;
        original_answer_cycle[s] = 0;
        original_answer_ok[s] = 0;
        original_answer_in_time[s] = 0;
        may_be_late[s] = 0;
        hold_answer[s] = 0;
        hold_beats[s] = 0;
        hold_survivor_answer[s] = 0;
        survivor_delay[s] = 0;
        claim_owner[s] = -1;
        claims[s] = 0;
        for (int e = 0; e < 4; e++) attempts_used[s][e] = 0;
        for (int g = 0; g < 16; g++) begin
          survivor_attempts[s][g] = 0;
          beats_seen[s][g] = 0;
          read_in_claim[s][g] = 0;
        end
      end
    endfunction

    static int next_id = 1;

    static function parent_read create(int first_shard, int last_shard, int first_segment, int segment_count,
                                       logic [15:0] errors = 0, logic [15:0] lost = 0);
      parent_read p;
      int id;
      int handle;
      id = next_id;
      next_id++;
      handle = (id * 40503 + 32'h1357) & 32'h00FF_FFFF;
      p = new(id, handle);
      p.first_shard = first_shard;
      p.last_shard = last_shard;
      p.first_segment = first_segment;
      p.segment_count = segment_count;
      p.descriptor = '0;
      p.descriptor[23:0] = 24'(handle);
      p.descriptor[27:24] = 4'(first_shard);
      p.descriptor[31:28] = 4'(last_shard);
      p.descriptor[35:32] = 4'(first_segment);
      p.descriptor[39:36] = 4'(segment_count - 1);
      p.descriptor[55:40] = 16'(id);
      if (last_shard < first_shard || last_shard > 11 || first_segment + segment_count - 1 > 15) p.outcome = OUTCOME_MALFORMED;
      for (int s = 0; s < 12; s++) begin
        if (errors[s]) p.original_fault[s] = ORIGINAL_ERROR;
        if (lost[s]) p.original_fault[s] = ORIGINAL_LOST;
      end
      parents[id] = p;
      handle_to_id[handle] = id;
      return p;
    endfunction

    function bit originals_done();
      for (int s = first_shard; s <= last_shard; s++) begin
        if (!original_issued[s]) return 0;
      end
      return 1;
    endfunction

    function bit in_range(int shard);
      return shard >= first_shard && shard <= last_shard;
    endfunction

    function bit segment_in_range(int segment);
      return segment >= first_segment && segment < first_segment + segment_count;
    endfunction

    // A set released without its decode: the job was dropped, or a segment set was claimed again
    function bit gave_up_set();
      if (survivor_reads == 0 || !record_seen) return 0;
      return restarts > 0 || (record_status == 0 && record_rebuilt == 0);
    endfunction

    function bit has_faults();
      for (int s = 0; s < 16; s++) begin
        if (original_fault[s] != ORIGINAL_OK) return 1;
        if (may_be_late[s]) return 1;
      end
      return 0;
    endfunction
  endclass

  // run state
  int live_ids [$];
  int split_order [$];
  int cycle = 0;
  int error_count = 0;
  int records_checked = 0;
  int data_beats_checked = 0;
  int status_count [8] = '{default: 0};
  int rebuilt_count = 0;
  int superseded_count = 0;
  int late_rebuilt_count = 0;
  int late_delivered_count = 0;

  // DEADLINE and QUIET as set
  int deadline_cycles = 1024;
  int quiet_cycles = 2048;

  // transport settings
  int sreq_ready_percent = 100;
  int rdat_ready_percent = 100;
  int survivor_latency = 64;
  int survivor_beat_gap = 0;
  int survivor_beat_delay = 0;
  int survivor_completion_order = 3;
  int transport_cutoff_cycle = -1;
  bit core_in_reset = 0;
  int trace_id = -1;

  // Deadlines take effect from 64 cycles before to 400 cycles after their
  // nominal time, and the record leaves the tracker a few cycles before it is
  // seen on rdat. A claim on a free landing set needs the job bus and the
  // arbiter, which CLAIM_MARGIN covers with room for a busy set.
  localparam int DEADLINE_MARGIN = 72;
  localparam int DEADLINE_LATE = 400;
  localparam int CLAIM_MARGIN = 160;
  localparam int RECORD_MARGIN = 16;
  localparam int QUIET_RESET_VALUE = 2048;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == 40) $display("ERROR further errors not printed");
  endfunction

  function automatic parent_read find_handle(int handle);
    if (!handle_to_id.exists(handle)) return null;
    return parents[handle_to_id[handle]];
  endfunction

  function automatic void trace(int id, string message);
    if (id == trace_id || trace_id == 0) $display("TRACE cycle %0d parent %0d: %s", cycle, id, message);
  endfunction

  // Originals that may have passed the slot deadline
  function automatic void update_deadlines();
    foreach (live_ids[i]) begin
      parent_read p;
      p = parents[live_ids[i]];
      if (p.slot_known && !p.flushed && !p.record_seen
          && cycle - p.last_issue_cycle >= int'(deadline_cycles - DEADLINE_MARGIN)) begin
        for (int s = 0; s < 12; s++) begin
          if (p.original_issued[s] && !p.original_answered[s]) p.may_be_late[s] = 1;
        end
      end
    end
  endfunction

  function automatic void retire_live();
    int kept [$];
    foreach (live_ids[i]) begin
      parent_read p;
      p = parents[live_ids[i]];
      if (!p.record_seen && !p.flushed) kept.push_back(live_ids[i]);
    end
    live_ids = kept;
  endfunction

  // Record against the specified outcome
  function automatic void check_record(parent_read p, logic [511:0] data);
    logic [2:0] status;
    logic [11:0] rebuilt;
    logic [11:0] superseded;
    logic [11:0] delivered;
    logic [511:0] fields;
    string name;
    name = $sformatf("parent %0d", p.id);
    status = data[18:16];
    rebuilt = data[43:32];
    superseded = data[59:48];
    fields = data;
    fields[15:0] = 0;
    fields[18:16] = 0;
    fields[43:32] = 0;
    fields[59:48] = 0;
    if (fields != 0) fail($sformatf("%s record has nonzero reserved bits %h", name, fields));
    p.record_status = status;
    p.record_rebuilt = rebuilt;
    p.record_quiet = quiet_cycles;
    records_checked++;
    status_count[status]++;
    for (int s = 0; s < 12; s++) begin
      if (rebuilt[s]) rebuilt_count++;
      if (superseded[s]) superseded_count++;
      if (p.original_fault[s] == ORIGINAL_LATE) begin
        if (rebuilt[s]) late_rebuilt_count++;
        else late_delivered_count++;
      end
    end

    delivered = 0;
    for (int s = 0; s < 12; s++) begin
      for (int g = 0; g < 16; g++) begin
        if (p.beats_seen[s][g] != 0) delivered[s] = 1;
      end
    end

    case (p.outcome)
      OUTCOME_MALFORMED: begin
        if (status != 3'd4) fail($sformatf("%s malformed descriptor gave status %0d, expected 4", name, status));
        if (rebuilt != 0 || superseded != 0) fail($sformatf("%s malformed record with bitmaps %h %h", name, rebuilt, superseded));
        if (p.survivor_reads != 0) fail($sformatf("%s malformed descriptor issued reads", name));
        for (int s = 0; s < 12; s++) begin
          if (p.original_issued[s]) fail($sformatf("%s malformed descriptor issued a read of shard %0d", name, s));
        end
      end
      OUTCOME_OK: begin
        if (status != 3'd0) fail($sformatf("%s status %0d, expected 0", name, status));
      end
      OUTCOME_FAIL: begin
        if (!p.fail_statuses[status]) fail($sformatf("%s status %0d, expected one of mask %b", name, status, p.fail_statuses));
      end
      default: begin
        if (status > 3'd3) fail($sformatf("%s status %0d out of the expected set", name, status));
      end
    endcase
    if (p.outcome == OUTCOME_MALFORMED) return;
    if (p.expect_rebuilt >= 0 && rebuilt != 12'(p.expect_rebuilt)) begin
      fail($sformatf("%s rebuilt %h, expected %h", name, rebuilt, 12'(p.expect_rebuilt)));
    end

    for (int s = 0; s < 12; s++) begin
      if (!p.in_range(s) && (rebuilt[s] || superseded[s])) begin
        fail($sformatf("%s bitmaps name shard %0d outside the range %0d..%0d", name, s, p.first_shard, p.last_shard));
      end
      if (superseded[s] && !rebuilt[s]) fail($sformatf("%s shard %0d superseded but not rebuilt", name, s));
      if (delivered[s] && !rebuilt[s]) fail($sformatf("%s shard %0d has rebuilt data but no rebuilt bit", name, s));
      if (!delivered[s] && rebuilt[s]) fail($sformatf("%s shard %0d has a rebuilt bit but no data", name, s));
    end
    if (status != 0) return;

    for (int s = p.first_shard; s <= p.last_shard; s++) begin
      original_fault_e fault;
      fault = p.original_fault[s];
      if (rebuilt[s]) begin
        for (int g = p.first_segment; g < p.first_segment + p.segment_count; g++) begin
          if (p.beats_seen[s][g] != 4'hF) begin
            fail($sformatf("%s shard %0d rebuilt but segment %0d has beats %b", name, s, g, p.beats_seen[s][g]));
          end
        end
      end
      if ((fault == ORIGINAL_ERROR || fault == ORIGINAL_LOST) && !rebuilt[s]) begin
        fail($sformatf("%s shard %0d failed its read but was not rebuilt", name, s));
      end
      if (p.original_answered[s] && p.original_answer_ok[s] && p.original_answer_in_time[s] && rebuilt[s]) begin
        fail($sformatf("%s shard %0d completed in time at cycle %0d but was rebuilt", name, s, p.original_answer_cycle[s]));
      end
      if (rebuilt[s] && p.original_answered[s] && p.original_answer_ok[s]) begin
        if (p.original_answer_cycle[s] + RECORD_MARGIN < p.last_data_cycle && !superseded[s]) begin
          fail($sformatf("%s shard %0d completed late at cycle %0d before its last rebuilt beat %0d but is not superseded",
                         name, s, p.original_answer_cycle[s], p.last_data_cycle));
        end
      end
      if (superseded[s]) begin
        if (!(p.original_answered[s] && p.original_answer_ok[s])) begin
          fail($sformatf("%s shard %0d superseded with no good completion", name, s));
        end else if (p.original_answer_cycle[s] > p.record_cycle) begin
          fail($sformatf("%s shard %0d superseded by a completion at %0d after the record at %0d",
                         name, s, p.original_answer_cycle[s], p.record_cycle));
        end
      end
    end
  endfunction

  // Every parent read that was accepted and not lost to a core reset ends in one record
  function automatic void final_checks();
    foreach (parents[id]) begin
      parent_read p;
      p = parents[id];
      if (p.accepted && !p.flushed && !p.record_seen) begin
        fail($sformatf("parent %0d never completed (range %0d..%0d, segments %0d+%0d)",
                       id, p.first_shard, p.last_shard, p.first_segment, p.segment_count));
      end
      if (!p.accepted && !p.flushed) fail($sformatf("parent %0d never accepted", id));
    end
  endfunction

endpackage
