// Checks every beat and record on the reconstructed-data port
module ecr_tb_scoreboard (
  input  logic         clk,
  input  logic         rdat_valid,
  output logic         rdat_ready,
  input  logic [511:0] rdat_data,
  input  logic [31:0]  rdat_info
);
  import ecr_tb_ref_pkg::*;
  import ecr_tb_env_pkg::*;

  // segments whose rebuilt beats are all out, for the throughput figure
  longint segment_done_cycles [$];
  int beats_total = 0;

  logic         held_valid = 0;
  logic [511:0] held_data = '0;
  logic [31:0]  held_info = '0;

  initial rdat_ready = 0;

  function automatic void take_data(logic [511:0] data, logic [31:0] info);
    parent_read p;
    int id;
    int shard;
    int segment;
    int beat;
    segment_t expected;
    id = int'(info[15:0]);
    shard = int'(info[19:16]);
    segment = int'(info[23:20]);
    beat = int'(info[25:24]);
    if (!parents.exists(id)) begin
      fail($sformatf("rebuilt beat for unknown parent %0d", id));
      return;
    end
    p = parents[id];
    if (p.flushed) begin
      fail($sformatf("rebuilt beat for parent %0d lost to a core reset", id));
      return;
    end
    if (p.record_seen) fail($sformatf("parent %0d rebuilt beat after its record", id));
    if (!p.in_range(shard) || shard > 11) begin
      fail($sformatf("parent %0d rebuilt beat of shard %0d outside %0d..%0d", id, shard, p.first_shard, p.last_shard));
      return;
    end
    if (!p.segment_in_range(segment)) begin
      fail($sformatf("parent %0d rebuilt beat of segment %0d outside its range", id, segment));
      return;
    end
    if (p.beats_seen[shard][segment][beat]) fail($sformatf("parent %0d shard %0d segment %0d beat %0d twice", id, shard, segment, beat));
    p.beats_seen[shard][segment][beat] = 1;
    p.last_data_cycle = cycle;
    expected = shard_segment(p.handle, shard, segment);
    if (data != expected[512 * beat +: 512]) begin
      fail($sformatf("parent %0d shard %0d segment %0d beat %0d data %h, expected %h", id, shard, segment, beat,
                     data[63:0], expected[512 * beat +: 64]));
    end
    data_beats_checked++;
    beats_total++;
    if (beat == 3) segment_done_cycles.push_back(cycle);
  endfunction

  function automatic void take_record(logic [511:0] data, logic [31:0] info);
    parent_read p;
    int id;
    id = int'(info[15:0]);
    if (info[25:16] != 0) fail($sformatf("record info %h has data fields set", info));
    if (data[15:0] != info[15:0]) fail($sformatf("record id %0d differs from info id %0d", data[15:0], info[15:0]));
    if (!parents.exists(id)) begin
      fail($sformatf("record for unknown parent %0d", id));
      return;
    end
    p = parents[id];
    if (p.flushed) begin
      fail($sformatf("record for parent %0d lost to a core reset", id));
      return;
    end
    if (p.record_seen) begin
      fail($sformatf("second record for parent %0d", id));
      return;
    end
    if (!p.accepted) fail($sformatf("record for parent %0d before its descriptor was taken", id));
    p.record_seen = 1;
    p.record_cycle = cycle;
    check_record(p, data);
  endfunction

  always @(posedge clk) begin
    if (rdat_valid && rdat_ready) begin
      if (rdat_info[31:27] != 0) fail($sformatf("rdat_info %h has bits 31:27 set", rdat_info));
      if (rdat_info[26]) take_record(rdat_data, rdat_info);
      else take_data(rdat_data, rdat_info);
    end
    if (held_valid && !(rdat_valid && rdat_ready)) begin
      if (!rdat_valid || rdat_data != held_data || rdat_info != held_info) fail("rdat beat changed or valid fell before it was taken");
    end
    held_valid <= rdat_valid && !rdat_ready && !core_in_reset;
    held_data <= rdat_data;
    held_info <= rdat_info;
    rdat_ready <= ($urandom_range(1, 100) <= rdat_ready_percent);
  end

endmodule
