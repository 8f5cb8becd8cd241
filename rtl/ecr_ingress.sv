// Crossbar ingress. Survivor beats from sdat_* are registered at the port and written from there
// into a two-beat queue of the engine named in their tag, which sends them one 256-bit word a cycle
// down the engine's lane. Each lane leaves through a two-entry stage in the column, and the top
// adds one more in every channel on the way to the engine.
// sdat_ready is a register. It drops only when the beat that will sit in the port register next
// cycle could find its queue full, so a beat never has to wait there while another arrives.
module ecr_ingress (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           quiet_active,

  input  logic           sdat_valid,
  output logic           sdat_ready,
  input  logic [1023:0]  sdat_data,
  input  logic [31:0]    sdat_tag,
  input  logic           sdat_beat,
  input  logic [31:0]    sdat_crc,

  output logic [3:0]     ing_valid,
  input  logic [3:0]     ing_ready,
  output logic [1023:0]  ing_data,
  output logic [3:0]     ing_set,
  output logic [15:0]    ing_pos,
  output logic [11:0]    ing_word,
  output logic [127:0]   ing_crc,
  output logic [59:0]    ing_owner
);

  import ecr_pkg::TAG_SLOT_LSB;
  import ecr_pkg::TAG_GEN_LSB;
  import ecr_pkg::TAG_SEGMENT_LSB;
  import ecr_pkg::TAG_KIND_LSB;
  import ecr_pkg::TAG_ENGINE_LSB;
  import ecr_pkg::TAG_SET_BIT;
  import ecr_pkg::TAG_POS_LSB;
  import ecr_pkg::TAG_ATTEMPT_BIT;
  import ecr_pkg::KIND_SURVIVOR;

  localparam int ENGINE_COUNT = 4;

  // lane word: {owner, crc, word, pos, set, data}
  localparam int LANE_BITS = 15 + 32 + 3 + 4 + 1 + 256;

  // beat fields kept in the queues: {owner, pos, set, crc, beat}
  localparam int INFO_BITS = 15 + 4 + 1 + 32 + 1;

  // port register
  logic                 ready_q;
  logic                 port_valid;
  logic [1:0]           port_engine;
  logic [1023:0]        port_data;
  logic [INFO_BITS-1:0] port_info;

  logic                 accept;
  logic                 keep;
  logic [1:0]           arriving_engine;
  logic                 port_write;
  logic                 port_stuck;
  logic                 arriving_stuck;

  // engine queues
  logic [1:0]           queue_count [ENGINE_COUNT];
  logic                 queue_write_ptr [ENGINE_COUNT];
  logic                 queue_read_ptr [ENGINE_COUNT];
  logic [1:0]           queue_word [ENGINE_COUNT];

  logic [ENGINE_COUNT-1:0] queue_room;
  logic [ENGINE_COUNT-1:0] queue_full_next;
  logic [ENGINE_COUNT-1:0] queue_push;
  logic [ENGINE_COUNT-1:0] queue_pop;
  logic [ENGINE_COUNT-1:0] word_sent;

  // column stage of each lane
  logic [ENGINE_COUNT-1:0] lane_in_valid;
  logic [ENGINE_COUNT-1:0] lane_in_ready;
  logic [LANE_BITS-1:0]    lane_in_word [ENGINE_COUNT];
  logic [LANE_BITS-1:0]    lane_word [ENGINE_COUNT];

  // arriving beat
  assign accept = sdat_valid & ready_q;
  assign keep = accept & ~quiet_active & (sdat_tag[TAG_KIND_LSB +: 2] == KIND_SURVIVOR);
  assign arriving_engine = sdat_tag[TAG_ENGINE_LSB +: 2];

  // The port register is loaded only while ready is high, and ready high means that its previous
  // beat is written into its queue in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (ready_q) begin
      port_valid <= keep;
    end else if (port_write) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_data <= sdat_data;
      port_engine <= arriving_engine;
      port_info <= {sdat_tag[TAG_ATTEMPT_BIT],
                    sdat_tag[TAG_GEN_LSB +: 2],
                    sdat_tag[TAG_SLOT_LSB +: 8],
                    sdat_tag[TAG_SEGMENT_LSB +: 4],
                    sdat_tag[TAG_POS_LSB +: 4],
                    sdat_tag[TAG_SET_BIT],
                    sdat_crc,
                    sdat_beat};
    end
  end

  assign port_write = port_valid & queue_room[port_engine];

  // Ready for the next cycle. We assume that no queue drains next cycle, so the beat that will
  // sit in the port register (the one arriving now, or one still waiting) must find room after
  // this cycle's writes and drains. Only the arriving beat's engine field is taken from the pins,
  // through one selection of the four precomputed queue states, to keep the path from the pins short.
  assign arriving_stuck = keep & queue_full_next[arriving_engine];
  assign port_stuck = port_valid & ~port_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_q ? ~arriving_stuck : ~port_stuck;
    end
  end

  // low as soon as the core reset asserts
  assign sdat_ready = ready_q & rst_n;

  // engine queues and lanes
  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_engine
    logic [1023:0]        queue_data [2];
    logic [INFO_BITS-1:0] queue_info [2];
    logic [1023:0]        head_data;
    logic [INFO_BITS-1:0] head_info;
    logic [255:0]         word_data;

    assign queue_room[e] = (queue_count[e] != 2'd2) | queue_pop[e];
    assign queue_push[e] = port_write & (port_engine == e);
    assign queue_full_next[e] = (queue_count[e] + {1'b0, queue_push[e]} - {1'b0, queue_pop[e]}) == 2'd2;

    assign head_data = queue_data[queue_read_ptr[e]];
    assign head_info = queue_info[queue_read_ptr[e]];
    assign word_data = head_data[256 * queue_word[e] +: 256];

    // lane word: {owner, crc, word, pos, set, data}
    assign lane_in_valid[e] = (queue_count[e] != 2'd0);
    assign lane_in_word[e] = {head_info[INFO_BITS-1 -: 15],
                              head_info[32:1],
                              head_info[0],
                              queue_word[e],
                              head_info[37:34],
                              head_info[33],
                              word_data};

    assign word_sent[e] = lane_in_valid[e] & lane_in_ready[e];
    assign queue_pop[e] = word_sent[e] & (queue_word[e] == 2'd3);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[e] <= 2'd0;
        queue_write_ptr[e] <= 1'b0;
        queue_read_ptr[e] <= 1'b0;
        queue_word[e] <= 2'd0;
      end else begin
        queue_count[e] <= queue_count[e] + {1'b0, queue_push[e]} - {1'b0, queue_pop[e]};
        if (queue_push[e]) begin
          queue_write_ptr[e] <= ~queue_write_ptr[e];
        end
        if (queue_pop[e]) begin
          queue_read_ptr[e] <= ~queue_read_ptr[e];
        end
        if (word_sent[e]) begin
          queue_word[e] <= queue_word[e] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push[e]) begin
        queue_data[queue_write_ptr[e]] <= port_data;
        queue_info[queue_write_ptr[e]] <= port_info;
      end
    end

    // The lane leaves the column through a two-entry stage, so the wires to the first channel
    // stage start at a flop and the queue sees a registered ready.
    ecr_channel_stage #(
      .WIDTH(LANE_BITS),
      .HANDSHAKE(1'b1)
    ) u_column_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .in_valid(lane_in_valid[e]),
      .in_ready(lane_in_ready[e]),
      .in_data(lane_in_word[e]),
      .out_valid(ing_valid[e]),
      .out_ready(ing_ready[e]),
      .out_data(lane_word[e])
    );

    // lane fields
    assign ing_data[256*e +: 256] = lane_word[e][255:0];
    assign ing_set[e] = lane_word[e][256];
    assign ing_pos[4*e +: 4] = lane_word[e][260:257];
    assign ing_word[3*e +: 3] = lane_word[e][263:261];
    assign ing_crc[32*e +: 32] = lane_word[e][295:264];
    assign ing_owner[15*e +: 15] = lane_word[e][310:296];
  end

endmodule
