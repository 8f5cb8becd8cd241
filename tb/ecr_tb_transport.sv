// Storage transport model: answers shard reads on scpl and sdat
`timescale 1ns / 1ps
module ecr_tb_transport (
  input  logic          clk,
  input  logic          sreq_valid,
  output logic          sreq_ready,
  input  logic [127:0]  sreq_data,
  output logic          scpl_valid,
  output logic [63:0]   scpl_data,
  output logic          sdat_valid,
  input  logic          sdat_ready,
  output logic [1023:0] sdat_data,
  output logic [31:0]   sdat_tag,
  output logic          sdat_beat,
  output logic [31:0]   sdat_crc
);
  import ecr_tb_ref_pkg::*;
  import ecr_tb_env_pkg::*;

  typedef struct {
    int due;
    logic [63:0] data;
    int id;
    int shard;
    bit original;
    int issue;
  } completion_t;

  typedef struct {
    int due;
    logic [31:0] tag;
    bit beat;
    logic [1023:0] data;
    logic [31:0] crc;
    int id;
    int issue;
  } beat_t;

  completion_t completions [$];
  beat_t beats [$];

  // traffic held back until the test releases it
  completion_t held_completions [$];
  beat_t held_beats [$];

  int requests = 0;
  int request_cycles [$];
  int error_cycle [int];
  int survivor_requests = 0;
  int engine_reads [4] = '{default: 0};
  int beats_sent = 0;
  int beat_stall_cycles = 0;
  int stall_run = 0;
  int first_parity_cycle [int];

  logic          held_valid = 0;
  logic [127:0]  held_data = '0;

  // last parent read and generation seen on each slot since the core reset
  int slot_owner [256];
  bit generation_known [256];
  logic [1:0] slot_generation [256];

  initial forget_slots();

  function automatic void forget_slots();
    for (int i = 0; i < 256; i++) begin
      slot_owner[i] = 0;
      generation_known[i] = 0;
    end
  endfunction

  // A malformed descriptor takes a slot without a read, so the next generation of that slot is not seen.
  function automatic void forget_generations();
    for (int i = 0; i < 256; i++) generation_known[i] = 0;
  endfunction

  // The previous parent read of the slot must have had its reads answered, and the generation
  // advances by one at each use of the slot. Its record may still wait for rdat_ready: the tracker
  // frees the slot once the record has left it.
  function automatic void check_slot_reuse(parent_read p);
    parent_read previous;
    if (slot_owner[p.slot] != 0) begin
      previous = parents[slot_owner[p.slot]];
      for (int s = 0; s < 12; s++) begin
        if (!previous.flushed && previous.original_issued[s] && !previous.original_answered[s]
            && (previous.original_fault[s] == ORIGINAL_OK || previous.original_fault[s] == ORIGINAL_ERROR)) begin
          fail($sformatf("parent %0d takes slot %0d before the read of shard %0d of parent %0d completed",
                         p.id, p.slot, s, previous.id));
        end
      end
      // a slot that released a set without decoding it is quarantined after its last completion
      if (!previous.flushed && previous.gave_up_set()) begin
        int quiet;
        quiet = previous.record_quiet < quiet_cycles ? previous.record_quiet : quiet_cycles;
        if (cycle < previous.last_answer_cycle + quiet - DEADLINE_MARGIN) begin
          fail($sformatf("parent %0d takes slot %0d %0d cycles after the last completion of parent %0d, which gave up a set, QUIET %0d",
                         p.id, p.slot, cycle - previous.last_answer_cycle, previous.id, quiet));
        end
      end
    end
    if (generation_known[p.slot] && 2'(p.generation) != 2'(slot_generation[p.slot] + 2'd1)) begin
      fail($sformatf("parent %0d in slot %0d has generation %0d, the slot's last use had %0d",
                     p.id, p.slot, p.generation, slot_generation[p.slot]));
    end
    slot_owner[p.slot] = p.id;
    slot_generation[p.slot] = 2'(p.generation);
    generation_known[p.slot] = 1;
  endfunction

  // A timeout of an original read takes effect within the deadline's tolerance, and the
  // claim of a free landing set follows within a short wait.
  function automatic void check_deadline(parent_read p);
    int gap;
    gap = cycle - p.last_issue_cycle;
    trace(p.id, $sformatf("first survivor read %0d cycles after the last original read", gap));
    if (gap < deadline_cycles - DEADLINE_MARGIN || gap > deadline_cycles + DEADLINE_LATE + CLAIM_MARGIN) begin
      fail($sformatf("parent %0d first survivor read %0d cycles after its last original read, DEADLINE %0d",
                     p.id, gap, deadline_cycles));
    end
  endfunction

  initial begin
    sreq_ready = 0;
    scpl_valid = 0;
    scpl_data = '0;
    sdat_valid = 0;
    sdat_data = '0;
    sdat_tag = '0;
    sdat_beat = 0;
    sdat_crc = '0;
  end

  function automatic void add_completion(completion_t c);
    int i;
    i = completions.size();
    while (i > 0 && completions[i - 1].due > c.due) i--;
    completions.insert(i, c);
  endfunction

  function automatic void add_beat(beat_t b);
    int i;
    i = beats.size();
    while (i > 0 && beats[i - 1].due > b.due) i--;
    beats.insert(i, b);
  endfunction

  function automatic logic [63:0] completion_word(logic [31:0] tag, logic [1:0] status);
    logic [29:0] detail;
    detail = 30'($urandom);
    return {detail, status, tag};
  endfunction

  function automatic void hold_completion(completion_t c);
    c.issue = cycle;
    held_completions.push_back(c);
  endfunction

  // Held traffic of one parent read, or of all with -1, goes out now: beats in their order, then
  // the completions.
  function automatic void release_held(int id);
    beat_t kept_beats [$];
    completion_t kept_completions [$];
    int due;
    due = cycle + 1;
    foreach (held_beats[i]) begin
      beat_t b;
      b = held_beats[i];
      if (id >= 0 && b.id != id) begin
        kept_beats.push_back(b);
      end else begin
        b.due = due;
        due++;
        add_beat(b);
      end
    end
    foreach (held_completions[i]) begin
      completion_t c;
      c = held_completions[i];
      if (id >= 0 && c.id != id) begin
        kept_completions.push_back(c);
      end else begin
        c.due = due + 1;
        add_completion(c);
      end
    end
    held_beats = kept_beats;
    held_completions = kept_completions;
  endfunction

  // issue cycle of the oldest held read, for the transport lifetime
  function automatic int held_since();
    int oldest;
    oldest = -1;
    foreach (held_beats[i]) if (oldest < 0 || held_beats[i].issue < oldest) oldest = held_beats[i].issue;
    foreach (held_completions[i]) if (oldest < 0 || held_completions[i].issue < oldest) oldest = held_completions[i].issue;
    return oldest;
  endfunction

  function automatic bit holds(int id);
    foreach (held_beats[i]) if (held_beats[i].id == id) return 1;
    foreach (held_completions[i]) if (held_completions[i].id == id) return 1;
    return 0;
  endfunction

  // Late answers timed from the trigger: a late shard completes OK, an erroring one with ERROR
  function automatic void fire_trigger(parent_read p);
    p.triggered = 1;
    p.trigger_cycle = cycle;
    for (int s = 0; s < 12; s++) begin
      if ((p.original_fault[s] == ORIGINAL_LATE || p.original_fault[s] == ORIGINAL_ERROR)
          && p.late_after_trigger[s] >= 0 && p.original_issued[s]) begin
        completion_t late;
        late.due = cycle + p.late_after_trigger[s];
        late.data = completion_word(p.original_tag[s], p.original_fault[s] == ORIGINAL_LATE ? 2'd0 : 2'd1);
        late.id = p.id;
        late.shard = s;
        late.original = 1;
        add_completion(late);
      end
    end
  endfunction

  // Old traffic of reads lost to a core reset stops when the transport
  // lifetime is over, which the quiet time covers.
  function automatic bit stale_expired(int id);
    if (!parents.exists(id)) return 0;
    if (!parents[id].flushed) return 0;
    return transport_cutoff_cycle >= 0 && cycle >= int'(transport_cutoff_cycle);
  endfunction

  task automatic original_request(parent_read p, logic [127:0] d);
    logic [31:0] tag;
    int shard;
    completion_t c;
    tag = d[31:0];
    shard = int'(d[59:56]);
    if (!p.in_range(shard) || shard > 11) begin
      fail($sformatf("parent %0d original read of shard %0d outside %0d..%0d", p.id, shard, p.first_shard, p.last_shard));
      return;
    end
    if (int'(d[63:60]) != p.first_segment || int'(d[67:64]) != p.segment_count - 1) begin
      fail($sformatf("parent %0d original read of shard %0d has segments %0d+%0d, expected %0d+%0d",
                     p.id, shard, d[63:60], d[67:64] + 1, p.first_segment, p.segment_count));
    end
    if (tag[27:20] != 0) fail($sformatf("parent %0d original read tag %h has survivor fields set", p.id, tag));
    if (int'(tag[17:14]) != p.first_segment) fail($sformatf("parent %0d original read tag %h segment", p.id, tag));
    if (p.original_issued[shard]) fail($sformatf("parent %0d shard %0d read twice", p.id, shard));

    // parent reads in the order taken, shards ascending
    if (!p.flushed) begin
      while (split_order.size() > 0 && (parents[split_order[0]].flushed || parents[split_order[0]].originals_done())) begin
        void'(split_order.pop_front());
      end
      if (split_order.size() == 0 || split_order[0] != p.id) begin
        fail($sformatf("original read of parent %0d while parent %0d has reads to issue", p.id,
                       split_order.size() > 0 ? split_order[0] : -1));
      end else begin
        for (int s = p.first_shard; s < shard; s++) begin
          if (!p.original_issued[s]) begin
            fail($sformatf("parent %0d shard %0d read before shard %0d", p.id, shard, s));
            break;
          end
        end
      end
    end
    p.original_issued[shard] = 1;
    p.original_issue_cycle[shard] = cycle;
    p.original_tag[shard] = tag;
    trace(p.id, $sformatf("original read shard %0d slot %0d gen %0d", shard, tag[7:0], tag[9:8]));

    c.data = '0;
    c.id = p.id;
    c.shard = shard;
    c.original = 1;
    if (p.hold_answer[shard] && (p.original_fault[shard] == ORIGINAL_OK || p.original_fault[shard] == ORIGINAL_ERROR)) begin
      c.data = completion_word(tag, p.original_fault[shard] == ORIGINAL_OK ? 2'd0 : 2'($urandom_range(1, 3)));
      hold_completion(c);
      return;
    end
    case (p.original_fault[shard])
      ORIGINAL_OK: begin
        c.due = cycle + p.original_latency + $urandom_range(0, p.latency_jitter);
        c.data = completion_word(tag, 2'd0);
        add_completion(c);
      end
      ORIGINAL_ERROR: begin
        if (p.late_after_trigger[shard] < 0) begin
          c.due = cycle + p.original_latency + $urandom_range(0, p.latency_jitter);
          c.data = completion_word(tag, 2'($urandom_range(1, 3)));
          add_completion(c);
        end
      end
      ORIGINAL_LATE: begin
        if (p.late_after_trigger[shard] < 0) begin
          c.due = cycle + p.late_delay[shard];
          c.data = completion_word(tag, 2'd0);
          add_completion(c);
        end
      end
      default: begin
        if (p.lost_answer_delay[shard] > 0) begin
          c.due = cycle + p.lost_answer_delay[shard];
          c.data = completion_word(tag, 2'd0);
          add_completion(c);
        end
      end
    endcase
  endtask

  // A claim of a segment set again on an engine may reuse an attempt value there only once QUIET
  // has passed since the slot's last read, less the deadline tolerance.
  function automatic void check_claim(parent_read p, logic [31:0] tag, int shard, int segment, int previous_issue);
    int owner;
    int engine;
    int attempt;
    owner = int'({tag[27], tag[22:20]});
    engine = int'(tag[21:20]);
    attempt = int'(tag[27]);
    if (owner == p.claim_owner[segment] && !p.read_in_claim[segment][shard]) begin
      p.read_in_claim[segment][shard] = 1;
      return;
    end
    if (p.claims[segment] > 0) p.restarts++;
    p.claims[segment]++;
    p.claim_log.push_back($sformatf("claim %0d of segment %0d at cycle %0d: engine %0d set %0d attempt %0d, slot %0d gen %0d",
                                    p.claims[segment], segment, cycle, engine, tag[22], attempt, tag[7:0], tag[9:8]));
    trace(p.id, p.claim_log[$]);
    if (p.claims[segment] > 1 && p.attempts_used[segment][engine][attempt]) begin
      if (cycle - previous_issue < quiet_cycles - DEADLINE_MARGIN) begin
        fail($sformatf("parent %0d claims segment %0d again on engine %0d with attempt %0d, %0d cycles after its last read, QUIET %0d",
                       p.id, segment, engine, attempt, cycle - previous_issue, quiet_cycles));
      end
      p.attempts_used[segment][engine] = 0;
    end
    p.attempts_used[segment][engine][attempt] = 1;
    p.claim_owner[segment] = owner;
    for (int s = 0; s < 16; s++) p.read_in_claim[segment][s] = 0;
    p.read_in_claim[segment][shard] = 1;
  endfunction

  task automatic survivor_request(parent_read p, logic [127:0] d, int previous_issue);
    logic [31:0] tag;
    int shard;
    int segment;
    int attempt;
    survivor_fault_e fault;
    segment_t contents;
    logic [31:0] crc;
    completion_t c;
    beat_t b;
    int first_beat;
    int order;
    int latency;
    tag = d[31:0];
    shard = int'(d[59:56]);
    segment = int'(d[63:60]);
    if (!p.segment_in_range(segment)) fail($sformatf("parent %0d survivor read of segment %0d outside its range", p.id, segment));
    if (d[67:64] != 0) fail($sformatf("parent %0d survivor read with segment count %0d", p.id, d[67:64] + 1));
    if (int'(tag[13:10]) != shard || int'(tag[17:14]) != segment) fail($sformatf("parent %0d survivor tag %h disagrees with the request", p.id, tag));
    // position p is the p-th lowest shard that is not erased, with at most four erased
    if (int'(tag[26:23]) > 11 || int'(tag[26:23]) > shard || int'(tag[26:23]) < shard - 4) begin
      fail($sformatf("parent %0d survivor read of shard %0d at position %0d", p.id, shard, tag[26:23]));
    end
    if (shard < 12 && p.original_fault[shard] == ORIGINAL_ERROR && p.original_answered[shard]
        && cycle > p.original_answer_cycle[shard] + 12) begin
      fail($sformatf("parent %0d survivor read of shard %0d whose original read failed", p.id, shard));
    end
    if (!p.has_faults()) fail($sformatf("parent %0d survivor read of shard %0d with no erasure", p.id, shard));
    if (shard >= 12 && !first_parity_cycle.exists(p.id)) first_parity_cycle[p.id] = cycle;
    check_claim(p, tag, shard, segment, previous_issue);
    survivor_requests++;
    engine_reads[tag[21:20]]++;
    trace(p.id, $sformatf("survivor read shard %0d segment %0d engine %0d set %0d position %0d attempt %0d",
                          shard, segment, tag[21:20], tag[22], tag[26:23], tag[27]));
    p.survivor_reads++;
    p.survivor_attempts[shard][segment]++;

    // a late shard timed from the first read of the trigger shard
    if (shard == p.trigger_shard && !p.triggered) fire_trigger(p);
    attempt = p.survivor_attempts[shard][segment];
    fault = p.survivor_fault[shard];

    if (fault == SURVIVOR_LOST || (fault == SURVIVOR_LOST_ONCE && attempt == 1)) return;

    c.id = p.id;
    c.shard = shard;
    c.original = 0;
    latency = p.survivor_latency_override >= 0 ? p.survivor_latency_override : survivor_latency;
    if (fault == SURVIVOR_ERROR) begin
      c.due = cycle + latency;
      c.data = completion_word(tag, 2'd1);
      add_completion(c);
      return;
    end

    contents = shard_segment(p.handle, shard, segment);
    crc = crc32c(contents);
    if (fault == SURVIVOR_CRC || (fault == SURVIVOR_CRC_ONCE && attempt == 1)) crc = crc ^ 32'h0000_0100;

    first_beat = cycle + latency + p.survivor_delay[shard];
    b.id = p.id;
    b.tag = tag;
    b.due = first_beat;
    b.beat = 0;
    b.data = contents[1023:0];
    b.crc = 32'($urandom);
    b.issue = cycle;
    if (p.hold_beats[shard]) held_beats.push_back(b);
    else add_beat(b);
    b.due = first_beat + 1 + survivor_beat_delay + (survivor_beat_gap > 0 ? $urandom_range(0, survivor_beat_gap) : 0);
    b.beat = 1;
    b.data = contents[2047:1024];
    b.crc = crc;
    if (p.hold_beats[shard]) held_beats.push_back(b);
    else add_beat(b);
    if (p.hold_beats[shard] && p.hold_survivor_answer[shard]) begin
      c.data = completion_word(tag, 2'd0);
      hold_completion(c);
      return;
    end

    // completion before, between or after the beats
    order = survivor_completion_order == 3 ? $urandom_range(0, 2) : survivor_completion_order;
    if (p.survivor_completion_lead >= 0) order = 3;
    case (order)
      3: c.due = cycle + p.survivor_completion_lead;
      0: c.due = first_beat - 2;
      1: c.due = b.due - 1;
      default: c.due = b.due + 2 + $urandom_range(0, 6);
    endcase
    c.data = completion_word(tag, 2'd0);
    add_completion(c);
  endtask

  task automatic take_request(logic [127:0] d);
    parent_read p;
    logic [31:0] tag;
    int handle;
    int previous_issue;
    tag = d[31:0];
    handle = int'(d[55:32]);
    requests++;
    if (d[127:68] != 0) fail($sformatf("request %h has reserved bits set", d));
    if (tag[31:28] != 0) fail($sformatf("request tag %h has bits 31:28 set", tag));
    if (int'(tag[13:10]) != int'(d[59:56])) fail($sformatf("request tag %h shard differs from field %0d", tag, d[59:56]));
    p = find_handle(handle);
    if (p == null) begin
      fail($sformatf("request for unknown stripe handle %h", handle));
      return;
    end
    if (!p.accepted) fail($sformatf("parent %0d read before its descriptor was taken", p.id));
    if (p.outcome == OUTCOME_MALFORMED) fail($sformatf("parent %0d malformed descriptor issued a read", p.id));
    if (p.record_seen) fail($sformatf("parent %0d read issued after its record", p.id));
    if (p.slot_known) begin
      if (p.slot != int'(tag[7:0]) || p.generation != int'(tag[9:8])) begin
        fail($sformatf("parent %0d read with slot %0d gen %0d, earlier slot %0d gen %0d",
                       p.id, tag[7:0], tag[9:8], p.slot, p.generation));
      end
    end else begin
      p.slot_known = 1;
      p.slot = int'(tag[7:0]);
      p.generation = int'(tag[9:8]);
      check_slot_reuse(p);
      // a read that fails only in the slot the test is after
      if (p.error_in_slot == p.slot) p.original_fault[p.error_shard] = ORIGINAL_ERROR;
    end
    if (tag[19:18] == 2'd1 && p.survivor_reads == 0 && p.deadline_window) check_deadline(p);
    previous_issue = p.last_issue_cycle;
    p.last_issue_cycle = cycle;

    case (tag[19:18])
      2'd0: original_request(p, d);
      2'd1: survivor_request(p, d, previous_issue);
      default: fail($sformatf("request tag %h with reserved kind", tag));
    endcase
  endtask

  always @(posedge clk) begin
    if (core_in_reset) forget_slots();

    // handshakes of the cycle that ends here
    if (sreq_valid && sreq_ready && !core_in_reset) begin
      request_cycles.push_back(cycle);
      take_request(sreq_data);
    end
    if (held_valid && !(sreq_valid && sreq_ready) && !core_in_reset) begin
      if (!sreq_valid || sreq_data != held_data) fail("sreq_data changed or valid fell before the request was taken");
    end
    held_valid <= sreq_valid && !sreq_ready && !core_in_reset;
    held_data <= sreq_data;

    if (sdat_valid && sdat_ready) begin
      beat_t b;
      b = beats.pop_front();
      beats_sent++;
      trace(b.id, $sformatf("beat %0d of shard %0d segment %0d taken", b.beat, b.tag[13:10], b.tag[17:14]));
      if (parents.exists(b.id)) begin
        parent_read p;
        p = parents[b.id];
        if (int'(b.tag[17:14]) == p.first_segment) p.first_segment_beats++;
        if (p.trigger_beats > 0 && p.first_segment_beats == p.trigger_beats && !p.triggered) fire_trigger(p);
      end
    end
    if (sdat_valid && !sdat_ready && !core_in_reset) begin
      beat_stall_cycles++;
      stall_run++;
      if (stall_run == 100) begin
        $display("INFO cycle %0d: sdat held off for 100 cycles, parent %0d tag %h (engine %0d set %0d position %0d beat %0d)",
                 cycle, beats[0].id, sdat_tag, sdat_tag[21:20], sdat_tag[22], sdat_tag[26:23], sdat_beat);
      end
    end else begin
      stall_run = 0;
    end

    // drive the next cycle
    sreq_ready <= ($urandom_range(1, 100) <= sreq_ready_percent);

    while (completions.size() > 0 && completions[0].due <= cycle && stale_expired(completions[0].id)) begin
      void'(completions.pop_front());
    end
    if (completions.size() > 0 && completions[0].due <= cycle) begin
      completion_t c;
      c = completions.pop_front();
      scpl_valid <= 1;
      scpl_data <= c.data;
      trace(c.id, $sformatf("%s completion shard %0d status %0d", c.original ? "original" : "survivor", c.shard, c.data[33:32]));
      if (parents.exists(c.id)) parents[c.id].last_answer_cycle = cycle;
      if (c.original && parents.exists(c.id)) begin
        parent_read p;
        p = parents[c.id];
        if (!p.original_answered[c.shard]) begin
          if (p.deadline_window && p.survivor_reads == 0
              && cycle - p.last_issue_cycle > deadline_cycles + DEADLINE_LATE + CLAIM_MARGIN) begin
            fail($sformatf("parent %0d shard %0d answered %0d cycles after the last read with no timeout seen, DEADLINE %0d",
                           p.id, c.shard, cycle - p.last_issue_cycle, deadline_cycles));
          end
          p.original_answered[c.shard] = 1;
          p.original_answer_cycle[c.shard] = cycle;
          p.original_answer_ok[c.shard] = (c.data[33:32] == 2'd0);
          p.original_answer_in_time[c.shard] = !p.may_be_late[c.shard];
          if (c.data[33:32] != 2'd0 && !error_cycle.exists(c.id)) error_cycle[c.id] = cycle;
        end
      end
    end else begin
      scpl_valid <= 0;
      scpl_data <= {$urandom, $urandom};
    end

    while (beats.size() > 0 && !(sdat_valid && !sdat_ready) && beats[0].due <= cycle && stale_expired(beats[0].id)) begin
      void'(beats.pop_front());
    end
    if (beats.size() > 0 && beats[0].due <= cycle) begin
      sdat_valid <= 1;
      sdat_data <= beats[0].data;
      sdat_tag <= beats[0].tag;
      sdat_beat <= beats[0].beat;
      sdat_crc <= beats[0].crc;
    end else begin
      sdat_valid <= 0;
    end
  end

endmodule
