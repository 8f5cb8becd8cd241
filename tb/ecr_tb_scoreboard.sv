// Checks every beat and record on the reconstructed-data port
`timescale 1ns / 1ps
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
  int segment_done_cycles [$];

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
    // the commit waits for every original read to complete or pass DEADLINE
    if (p.first_data_cycle < 0) begin
      p.first_data_cycle = cycle;
      for (int s = 0; s < 12; s++) begin
        if (p.original_issued[s] && !p.original_answered[s] && !p.may_be_late[s]) begin
          fail($sformatf("parent %0d first rebuilt beat while the original read of shard %0d is out and inside DEADLINE", id, s));
        end
      end
    end
    if (!p.in_range(shard) || shard > 11) begin
      fail($sformatf("parent %0d rebuilt beat of shard %0d outside %0d..%0d", id, shard, p.first_shard, p.last_shard));
      return;
    end
    if (!p.segment_in_range(segment)) begin
      fail($sformatf("parent %0d rebuilt beat of segment %0d outside its range", id, segment));
      return;
    end
    if (p.beats_seen[shard][segment][beat]) fail($sformatf("parent %0d shard %0d segment %0d beat %0d twice", id, shard, segment, beat));
    if (p.beats_seen[shard][segment] != 4'((1 << beat) - 1)) begin
      fail($sformatf("parent %0d shard %0d segment %0d beat %0d after beats %b", id, shard, segment, beat, p.beats_seen[shard][segment]));
    end
    // rows of one job leave in ascending shard order
    for (int t = 0; t < 12; t++) begin
      if (t > shard && p.beats_seen[t][segment] != 0) begin
        fail($sformatf("parent %0d segment %0d shard %0d after shard %0d", id, segment, shard, t));
      end
      if (t < shard && beat == 0 && p.beats_seen[t][segment] != 0 && p.beats_seen[t][segment] != 4'hF) begin
        fail($sformatf("parent %0d segment %0d shard %0d starts inside shard %0d", id, segment, shard, t));
      end
    end
    p.beats_seen[shard][segment][beat] = 1;
    p.last_data_cycle = cycle;
    expected = shard_segment(p.handle, shard, segment);
    trace(id, $sformatf("rebuilt shard %0d segment %0d beat %0d", shard, segment, beat));
    if (data != expected[512 * beat +: 512]) begin
      int lane;
      lane = 0;
      for (int i = 7; i >= 0; i--) begin
        if (data[64 * i +: 64] != expected[512 * beat + 64 * i +: 64]) lane = i;
      end
      fail($sformatf("parent %0d shard %0d segment %0d beat %0d bits %0d+: data %h, expected %h", id, shard, segment, beat,
                     64 * lane, data[64 * lane +: 64], expected[512 * beat + 64 * lane +: 64]));
      if (trace_id >= 0) $display("TRACE difference %h", data ^ expected[512 * beat +: 512]);
    end
    data_beats_checked++;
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
    trace(id, $sformatf("record status %0d rebuilt %h superseded %h", data[18:16], data[43:32], data[59:48]));
    check_record(p, data);
  endfunction

  always @(posedge clk) begin
    if (rdat_valid && rdat_ready && !core_in_reset) begin
      if (rdat_info[31:27] != 0) fail($sformatf("rdat_info %h has bits 31:27 set", rdat_info));
      if (rdat_info[26]) take_record(rdat_data, rdat_info);
      else take_data(rdat_data, rdat_info);
    end
    if (held_valid && !(rdat_valid && rdat_ready) && !core_in_reset) begin
      if (!rdat_valid || rdat_data != held_data || rdat_info != held_info) fail("rdat beat changed or valid fell before it was taken");
    end
    held_valid <= rdat_valid && !rdat_ready && !core_in_reset;
    held_data <= rdat_data;
    held_info <= rdat_info;
    rdat_ready <= ($urandom_range(1, 100) <= rdat_ready_percent);
  end

endmodule
