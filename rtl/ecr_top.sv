// Top level of the read reconstruction block. The tracker splits parent reads and drives the four
// engines, the crossbar ingress spreads survivor beats over their lanes, and the merge packs their
// output with the completion records onto rdat. Completions enter and shard requests leave through
// one port register each, which the tracker's budget from an error completion to its parity read
// counts. Every wire between the column, the engines and the merge passes a register stage in each
// channel that it crosses.
//
// Channel k is the gap west of u_engine<k>, and channel 4 lies east of u_engine3 beside the rdat
// pins. A stage named *_c<k> belongs to channel k and stands at its north end, where the spine
// crosses it. A stage named *_col stays in the column beside the block that it feeds.
//
// | channel | stages |
// |---|---|
// | column | u_evt_stage_e0_col .. u_evt_stage_e3_col, u_rec_stage_col, u_done_stage_col |
// | 0 | u_job_stage_c0, u_rec_stage_c0, u_done_stage_c0, u_ing_stage_e<0..3>_c0, u_evt_stage_e<0..3>_c0 |
// | 1 | u_job_stage_c1, u_rec_stage_c1, u_done_stage_c1, u_ing_stage_e<1..3>_c1, u_evt_stage_e<1..3>_c1, u_egr_stage_e0_c1 |
// | 2 | u_job_stage_c2, u_rec_stage_c2, u_done_stage_c2, u_ing_stage_e<2..3>_c2, u_evt_stage_e<2..3>_c2, u_egr_stage_e<0..1>_c2 |
// | 3 | u_job_stage_c3, u_rec_stage_c3, u_done_stage_c3, u_ing_stage_e3_c3, u_evt_stage_e3_c3, u_egr_stage_e<0..2>_c3 |
// | 4 | u_egr_stage_e<0..3>_c4, and the merge (u_merge) |
// | north | none |
//
// The job stages carry the shared job bus and the MBIST start pulses, the evt stages carry each
// engine's events, job_ready and MBIST results, and the rec stages are two-entry stages with a
// registered ready. An ingress lane ends in a two-entry stage beside its engine, whose registered
// ready holds the single registers in the channels before it, behind the two-entry stage at its
// head in the column. The engine's ing_ready leaves late, so it reaches only that last stage. An
// egress lane is a two-entry stage beside its engine, followed by single registers that hold while
// the merge's egr_ready is low. Cycles added for engine e: e+1 for job beats after the bus
// register, e+1 for job_ready (which the job bus registers again), e+2 for events and MBIST
// results, e+1 for ingress words and 4-e for egress beats. Records reach the merge 5 cycles later
// and done reaches the tracker 5 cycles later.
module ecr_top (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,

  output logic          sreq_valid,
  input  logic          sreq_ready,
  output logic [127:0]  sreq_data,

  input  logic          scpl_valid,
  input  logic [63:0]   scpl_data,

  input  logic          sdat_valid,
  output logic          sdat_ready,
  input  logic [1023:0] sdat_data,
  input  logic [31:0]   sdat_tag,
  input  logic          sdat_beat,
  input  logic [31:0]   sdat_crc,

  output logic          rdat_valid,
  input  logic          rdat_ready,
  output logic [511:0]  rdat_data,
  output logic [31:0]   rdat_info,

  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,

  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  // clocks and resets
  logic core_clk;
  logic apb_clk;
  logic capture_hold;
  logic core_rst_n;
  logic east_rst_n;
  logic [3:0] engine_rst_n;
  logic apb_rst_n;

  // port registers
  logic         scpl_valid_q;
  logic [63:0]  scpl_data_q;
  logic         tracker_desc_ready;
  logic         tracker_sreq_valid;
  logic         tracker_sreq_ready;
  logic [127:0] tracker_sreq_data;
  logic         sreq_main_valid;
  logic         sreq_skid_valid;
  logic [127:0] sreq_main_data;
  logic [127:0] sreq_skid_data;
  logic         sreq_take;
  logic         sreq_give;

  // lane and stage words
  typedef struct packed {
    logic [14:0]  owner;
    logic [31:0]  crc;
    logic [2:0]   word;
    logic [3:0]   pos;
    logic         set;
    logic [255:0] data;
  } ing_word_t;

  typedef struct packed {
    logic         last;
    logic         half;
    logic [2:0]   word;
    logic [1:0]   row;
    logic         set;
    logic [127:0] data;
  } egr_word_t;

  typedef struct packed {
    logic [3:0]   mbist_start;
    logic [3:0]   valid;
    logic [1:0]   op;
    logic         set;
    logic [3:0]   rows;
    logic [14:0]  owner;
    logic [47:0]  coef;
  } job_word_t;

  typedef struct packed {
    logic         job_ready;
    logic         mbist_done;
    logic         mbist_fail;
    logic [1:0]   mbist_fail_macro;
    logic [5:0]   mbist_fail_addr;
    logic         evt_set;
    logic [3:0]   evt_pos;
    logic         evt_crc_ok;
  } evt_word_t;

  localparam int ING_BITS = $bits(ing_word_t);
  localparam int EGR_BITS = $bits(egr_word_t);
  localparam int JOB_BITS = $bits(job_word_t);
  localparam int EVT_BITS = $bits(evt_word_t);

  // ingress lanes: [e][0] leaves the column, [e][k+1] leaves channel k, [e][e+1] at the engine
  logic [3:0]    lane_valid;
  logic [3:0]    lane_ready;
  logic [1023:0] lane_data;
  logic [3:0]    lane_set;
  logic [15:0]   lane_pos;
  logic [11:0]   lane_word;
  logic [127:0]  lane_crc;
  logic [59:0]   lane_owner;
  logic          ing_hop_valid [4][5];
  logic          ing_hop_ready [4][5] /* verilator split_var */;
  ing_word_t     ing_hop [4][5];

  // tracker jobs, one register per engine
  logic [3:0]    tracker_job_valid;
  logic [3:0]    tracker_job_ready;
  logic [7:0]    tracker_job_op;
  logic [3:0]    tracker_job_set;
  logic [15:0]   tracker_job_rows;
  logic [59:0]   tracker_job_owner;
  logic [1535:0] tracker_job_coef;
  logic [143:0]  tracker_job_meta;

  // shared job bus: job_hop[k] leaves channel k
  logic [3:0]    bus_valid;
  logic [1:0]    bus_op;
  logic          bus_set;
  logic [3:0]    bus_rows;
  logic [14:0]   bus_owner;
  logic [47:0]   bus_coef;
  job_word_t     job_bus_word;
  job_word_t     job_hop [4];

  // events, job_ready and MBIST results: [e][e+1] at the engine, [e][k] leaves channel k
  logic          evt_hop_valid [4][5];
  evt_word_t     evt_hop [4][5];
  logic [3:0]    evt_col_valid;
  evt_word_t     evt_col [4];
  logic [3:0]    engine_job_ready;
  logic [3:0]    evt_land_valid;
  logic [3:0]    evt_land_set;
  logic [15:0]   evt_land_pos;
  logic [3:0]    evt_land_crc_ok;

  // egress lanes: [e][e] at the engine, [e][k] leaves channel k, [e][4] into the merge
  logic          egr_hop_valid [4][5];
  logic          egr_hop_ready [4][5] /* verilator split_var */;
  egr_word_t     egr_hop [4][5];
  logic [3:0]    egr_valid;
  logic [3:0]    egr_ready;
  logic [511:0]  egr_data;
  logic [3:0]    egr_set;
  logic [7:0]    egr_row;
  logic [11:0]   egr_word;
  logic [3:0]    egr_half;
  logic [3:0]    egr_last;

  // merge and tracker: rec_hop[k] and done_hop[k] leave channel k, done_hop[4] the merge
  logic        done_valid;
  logic [1:0]  done_engine;
  logic        done_set;
  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;
  logic        rec_col_valid;
  logic        rec_col_ready;
  logic [63:0] rec_col;
  logic        rec_hop_valid [4];
  logic        rec_hop_ready [4];
  logic [63:0] rec_hop [4];
  logic        merge_rec_ready;
  logic        done_hop_valid [5];
  logic [2:0]  done_hop [5];
  logic        tracker_done_valid;
  logic [2:0]  done_col;

  // matrix cache
  logic         mtx_req_valid;
  logic         mtx_req_ready;
  logic [15:0]  mtx_req_mask;
  logic [7:0]   mtx_req_id;
  logic         mtx_rsp_valid;
  logic         mtx_rsp_hit;
  logic [7:0]   mtx_rsp_id;
  logic [383:0] mtx_rsp_coef;
  logic         mtx_wr_valid;
  logic         mtx_wr_ready;
  logic [7:0]   mtx_wr_index;
  logic         mtx_wr_kind;
  logic [3:0]   mtx_wr_word;
  logic [31:0]  mtx_wr_data;
  logic         miss_flag;
  logic [15:0]  miss_mask;
  logic         miss_clear;

  // configuration and status
  logic [15:0] cfg_deadline;
  logic [19:0] cfg_abandon;
  logic [15:0] cfg_quiet;
  logic        quiet_active;
  logic        slots_busy;
  logic        cnt_stale_pulse;
  logic        mbist_lock;

  // MBIST
  logic         tap_start_request;
  logic         tap_start_ack;
  logic         tap_start_refuse;
  logic         tap_status_request;
  logic [16:0]  tap_status_data;
  logic         tap_status_ack;
  logic [3:0]   engine_mbist_start;
  logic [3:0]   engine_mbist_done;
  logic [3:0]   engine_mbist_fail;
  logic [7:0]   engine_mbist_fail_macro;
  logic [23:0]  engine_mbist_fail_addr;
  logic [2:0]   sram_mbist_enable;
  logic [2:0]   sram_mbist_write;
  logic [23:0]  sram_mbist_address;
  logic [383:0] sram_mbist_write_data;
  logic [383:0] sram_mbist_read_data;
  logic [1:0]   regfile_mbist_enable;
  logic [1:0]   regfile_mbist_write;
  logic [13:0]  regfile_mbist_address;
  logic [127:0] regfile_mbist_write_data;
  logic [127:0] regfile_mbist_read_data;

  // clock controller and reset synchronizers
  ecr_clock_ctrl u_clock_ctrl (
    .clk(clk),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .capture_hold(capture_hold)
  );

  ecr_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  ecr_reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst_sync_n(apb_rst_n)
  );

  // Each engine takes the core reset through a register of its own, so that the reset does not run
  // from the column to the far engines in one cycle.
  always_ff @(posedge core_clk) begin
    engine_rst_n <= {4{core_rst_n}};
  end

  // completion port register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scpl_valid_q <= 1'b0;
    end else begin
      scpl_valid_q <= scpl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    scpl_data_q <= scpl_data;
  end

  // Shard request port register. It has a skid entry and offers the tracker a registered ready,
  // so sreq_ready goes from the pin to flops only.
  assign sreq_take = tracker_sreq_valid & ~sreq_skid_valid;
  assign sreq_give = sreq_main_valid & sreq_ready;
  assign tracker_sreq_ready = ~sreq_skid_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sreq_main_valid <= 1'b0;
      sreq_skid_valid <= 1'b0;
    end else begin
      if (!sreq_main_valid || sreq_give) begin
        sreq_main_valid <= sreq_skid_valid | sreq_take;
        sreq_skid_valid <= 1'b0;
      end else if (sreq_take) begin
        sreq_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!sreq_main_valid || sreq_give) begin
      if (sreq_skid_valid) begin
        sreq_main_data <= sreq_skid_data;
      end else if (sreq_take) begin
        sreq_main_data <= tracker_sreq_data;
      end
    end else if (sreq_take) begin
      sreq_skid_data <= tracker_sreq_data;
    end
  end

  // Both handshake outputs fall with the synchronized reset, an edge before it clears the registers
  // behind them, so no port takes a transfer while the core is in reset.
  assign sreq_valid = sreq_main_valid & core_rst_n;
  assign sreq_data = sreq_main_data;
  assign desc_ready = tracker_desc_ready & core_rst_n;

  // splitter and tracker
  ecr_tracker u_tracker (
    .clk(core_clk),
    .rst_sync_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .desc_valid(desc_valid),
    .desc_ready(tracker_desc_ready),
    .desc_data(desc_data),
    .sreq_valid(tracker_sreq_valid),
    .sreq_ready(tracker_sreq_ready),
    .sreq_data(tracker_sreq_data),
    .sreq_held(sreq_main_valid & ~sreq_ready),
    .scpl_valid(scpl_valid_q),
    .scpl_data(scpl_data_q),
    .sdat_ready(sdat_ready),
    .job_valid(tracker_job_valid),
    .job_ready(tracker_job_ready),
    .job_op(tracker_job_op),
    .job_set(tracker_job_set),
    .job_rows(tracker_job_rows),
    .job_owner(tracker_job_owner),
    .job_coef(tracker_job_coef),
    .job_meta(tracker_job_meta),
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
    .done_valid(tracker_done_valid),
    .done_engine(done_col[2:1]),
    .done_set(done_col[0]),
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
    .regfile_mbist_enable(regfile_mbist_enable),
    .regfile_mbist_write(regfile_mbist_write),
    .regfile_mbist_address(regfile_mbist_address),
    .regfile_mbist_write_data(regfile_mbist_write_data),
    .regfile_mbist_read_data(regfile_mbist_read_data)
  );

  // shared job bus to the engines
  ecr_job_bus #(
    .OUT_STAGES(1),
    .BACK_STAGES(1)
  ) u_job_bus (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .in_valid(tracker_job_valid),
    .in_ready(tracker_job_ready),
    .in_op(tracker_job_op),
    .in_set(tracker_job_set),
    .in_rows(tracker_job_rows),
    .in_owner(tracker_job_owner),
    .in_coef(tracker_job_coef),
    .in_meta(tracker_job_meta),
    .job_valid(bus_valid),
    .job_ready(engine_job_ready),
    .job_op(bus_op),
    .job_set(bus_set),
    .job_rows(bus_rows),
    .job_owner(bus_owner),
    .job_coef(bus_coef)
  );

  assign job_bus_word.mbist_start = engine_mbist_start;
  assign job_bus_word.valid = bus_valid;
  assign job_bus_word.op = bus_op;
  assign job_bus_word.set = bus_set;
  assign job_bus_word.rows = bus_rows;
  assign job_bus_word.owner = bus_owner;
  assign job_bus_word.coef = bus_coef;

  // decode-matrix cache
  ecr_matrix_cache u_matrix_cache (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mtx_req_valid(mtx_req_valid),
    .mtx_req_ready(mtx_req_ready),
    .mtx_req_mask(mtx_req_mask),
    .mtx_req_id(mtx_req_id),
    .mtx_rsp_valid(mtx_rsp_valid),
    .mtx_rsp_hit(mtx_rsp_hit),
    .mtx_rsp_id(mtx_rsp_id),
    .mtx_rsp_coef(mtx_rsp_coef),
    .mtx_wr_valid(mtx_wr_valid),
    .mtx_wr_ready(mtx_wr_ready),
    .mtx_wr_index(mtx_wr_index),
    .mtx_wr_kind(mtx_wr_kind),
    .mtx_wr_word(mtx_wr_word),
    .mtx_wr_data(mtx_wr_data),
    .miss_flag(miss_flag),
    .miss_mask(miss_mask),
    .miss_clear(miss_clear),
    .mbist_enable(sram_mbist_enable),
    .mbist_write(sram_mbist_write),
    .mbist_address(sram_mbist_address),
    .mbist_write_data(sram_mbist_write_data),
    .mbist_read_data(sram_mbist_read_data)
  );

  // crossbar ingress
  ecr_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .quiet_active(quiet_active),
    .sdat_valid(sdat_valid),
    .sdat_ready(sdat_ready),
    .sdat_data(sdat_data),
    .sdat_tag(sdat_tag),
    .sdat_beat(sdat_beat),
    .sdat_crc(sdat_crc),
    .ing_valid(lane_valid),
    .ing_ready(lane_ready),
    .ing_data(lane_data),
    .ing_set(lane_set),
    .ing_pos(lane_pos),
    .ing_word(lane_word),
    .ing_crc(lane_crc),
    .ing_owner(lane_owner)
  );

  for (genvar e = 0; e < 4; e++) begin : g_lane
    assign ing_hop_valid[e][0] = lane_valid[e];
    assign lane_ready[e] = ing_hop_ready[e][0];
    assign ing_hop[e][0].owner = lane_owner[15*e +: 15];
    assign ing_hop[e][0].crc = lane_crc[32*e +: 32];
    assign ing_hop[e][0].word = lane_word[3*e +: 3];
    assign ing_hop[e][0].pos = lane_pos[4*e +: 4];
    assign ing_hop[e][0].set = lane_set[e];
    assign ing_hop[e][0].data = lane_data[256*e +: 256];
  end

  // Job bus and MBIST start, east through channels 0 to 3. The bus valid bits travel as data, so
  // the job stages use no valid of their own.
  ecr_channel_stage #(
    .WIDTH(JOB_BITS),
    .HANDSHAKE(1'b0)
  ) u_job_stage_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(job_bus_word),
    .out_valid(),
    .out_ready(1'b1),
    .out_data(job_hop[0])
  );

  ecr_channel_stage #(
    .WIDTH(JOB_BITS),
    .HANDSHAKE(1'b0)
  ) u_job_stage_c1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(job_hop[0]),
    .out_valid(),
    .out_ready(1'b1),
    .out_data(job_hop[1])
  );

  ecr_channel_stage #(
    .WIDTH(JOB_BITS),
    .HANDSHAKE(1'b0)
  ) u_job_stage_c2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(job_hop[1]),
    .out_valid(),
    .out_ready(1'b1),
    .out_data(job_hop[2])
  );

  ecr_channel_stage #(
    .WIDTH(JOB_BITS),
    .HANDSHAKE(1'b0)
  ) u_job_stage_c3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(job_hop[2]),
    .out_valid(),
    .out_ready(1'b1),
    .out_data(job_hop[3])
  );

  // ingress lanes, one stage in every channel up to the engine: a two-entry stage beside the engine,
  // and the rest held by its registered ready
  ecr_channel_stage #(
    .WIDTH(ING_BITS),
    .HANDSHAKE(1'b1)
  ) u_ing_stage_e0_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ing_hop_valid[0][0]),
    .in_ready(ing_hop_ready[0][0]),
    .in_data(ing_hop[0][0]),
    .out_valid(ing_hop_valid[0][1]),
    .out_ready(ing_hop_ready[0][1]),
    .out_data(ing_hop[0][1])
  );

  ecr_channel_stage #(
    .WIDTH(ING_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_ing_stage_e1_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ing_hop_valid[1][0]),
    .in_ready(ing_hop_ready[1][0]),
    .in_data(ing_hop[1][0]),
    .out_valid(ing_hop_valid[1][1]),
    .out_ready(ing_hop_ready[1][1]),
    .out_data(ing_hop[1][1])
  );

  ecr_channel_stage #(
    .WIDTH(ING_BITS),
    .HANDSHAKE(1'b1)
  ) u_ing_stage_e1_c1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ing_hop_valid[1][1]),
    .in_ready(ing_hop_ready[1][1]),
    .in_data(ing_hop[1][1]),
    .out_valid(ing_hop_valid[1][2]),
    .out_ready(ing_hop_ready[1][2]),
    .out_data(ing_hop[1][2])
  );

  ecr_channel_stage #(
    .WIDTH(ING_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_ing_stage_e2_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ing_hop_valid[2][0]),
    .in_ready(ing_hop_ready[2][0]),
    .in_data(ing_hop[2][0]),
    .out_valid(ing_hop_valid[2][1]),
    .out_ready(ing_hop_ready[2][1]),
    .out_data(ing_hop[2][1])
  );

  ecr_channel_stage #(
    .WIDTH(ING_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_ing_stage_e2_c1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ing_hop_valid[2][1]),
    .in_ready(ing_hop_ready[2][1]),
    .in_data(ing_hop[2][1]),
    .out_valid(ing_hop_valid[2][2]),
    .out_ready(ing_hop_ready[2][2]),
    .out_data(ing_hop[2][2])
  );

  ecr_channel_stage #(
    .WIDTH(ING_BITS),
    .HANDSHAKE(1'b1)
  ) u_ing_stage_e2_c2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ing_hop_valid[2][2]),
    .in_ready(ing_hop_ready[2][2]),
    .in_data(ing_hop[2][2]),
    .out_valid(ing_hop_valid[2][3]),
    .out_ready(ing_hop_ready[2][3]),
    .out_data(ing_hop[2][3])
  );

  ecr_channel_stage #(
    .WIDTH(ING_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_ing_stage_e3_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ing_hop_valid[3][0]),
    .in_ready(ing_hop_ready[3][0]),
    .in_data(ing_hop[3][0]),
    .out_valid(ing_hop_valid[3][1]),
    .out_ready(ing_hop_ready[3][1]),
    .out_data(ing_hop[3][1])
  );

  ecr_channel_stage #(
    .WIDTH(ING_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_ing_stage_e3_c1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ing_hop_valid[3][1]),
    .in_ready(ing_hop_ready[3][1]),
    .in_data(ing_hop[3][1]),
    .out_valid(ing_hop_valid[3][2]),
    .out_ready(ing_hop_ready[3][2]),
    .out_data(ing_hop[3][2])
  );

  ecr_channel_stage #(
    .WIDTH(ING_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_ing_stage_e3_c2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ing_hop_valid[3][2]),
    .in_ready(ing_hop_ready[3][2]),
    .in_data(ing_hop[3][2]),
    .out_valid(ing_hop_valid[3][3]),
    .out_ready(ing_hop_ready[3][3]),
    .out_data(ing_hop[3][3])
  );

  ecr_channel_stage #(
    .WIDTH(ING_BITS),
    .HANDSHAKE(1'b1)
  ) u_ing_stage_e3_c3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ing_hop_valid[3][3]),
    .in_ready(ing_hop_ready[3][3]),
    .in_data(ing_hop[3][3]),
    .out_valid(ing_hop_valid[3][4]),
    .out_ready(ing_hop_ready[3][4]),
    .out_data(ing_hop[3][4])
  );

  // Events, job_ready and MBIST results, west from each engine to the column. The MBIST controller
  // looks at the engines' done only after its own march of the top macros, thousands of cycles
  // after the start, so a done left in these stages by an earlier run has long been replaced.
  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e0_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[0][1]),
    .in_ready(),
    .in_data(evt_hop[0][1]),
    .out_valid(evt_hop_valid[0][0]),
    .out_ready(1'b1),
    .out_data(evt_hop[0][0])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e0_col (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[0][0]),
    .in_ready(),
    .in_data(evt_hop[0][0]),
    .out_valid(evt_col_valid[0]),
    .out_ready(1'b1),
    .out_data(evt_col[0])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e1_c1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[1][2]),
    .in_ready(),
    .in_data(evt_hop[1][2]),
    .out_valid(evt_hop_valid[1][1]),
    .out_ready(1'b1),
    .out_data(evt_hop[1][1])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e1_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[1][1]),
    .in_ready(),
    .in_data(evt_hop[1][1]),
    .out_valid(evt_hop_valid[1][0]),
    .out_ready(1'b1),
    .out_data(evt_hop[1][0])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e1_col (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[1][0]),
    .in_ready(),
    .in_data(evt_hop[1][0]),
    .out_valid(evt_col_valid[1]),
    .out_ready(1'b1),
    .out_data(evt_col[1])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e2_c2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[2][3]),
    .in_ready(),
    .in_data(evt_hop[2][3]),
    .out_valid(evt_hop_valid[2][2]),
    .out_ready(1'b1),
    .out_data(evt_hop[2][2])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e2_c1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[2][2]),
    .in_ready(),
    .in_data(evt_hop[2][2]),
    .out_valid(evt_hop_valid[2][1]),
    .out_ready(1'b1),
    .out_data(evt_hop[2][1])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e2_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[2][1]),
    .in_ready(),
    .in_data(evt_hop[2][1]),
    .out_valid(evt_hop_valid[2][0]),
    .out_ready(1'b1),
    .out_data(evt_hop[2][0])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e2_col (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[2][0]),
    .in_ready(),
    .in_data(evt_hop[2][0]),
    .out_valid(evt_col_valid[2]),
    .out_ready(1'b1),
    .out_data(evt_col[2])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e3_c3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[3][4]),
    .in_ready(),
    .in_data(evt_hop[3][4]),
    .out_valid(evt_hop_valid[3][3]),
    .out_ready(1'b1),
    .out_data(evt_hop[3][3])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e3_c2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[3][3]),
    .in_ready(),
    .in_data(evt_hop[3][3]),
    .out_valid(evt_hop_valid[3][2]),
    .out_ready(1'b1),
    .out_data(evt_hop[3][2])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e3_c1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[3][2]),
    .in_ready(),
    .in_data(evt_hop[3][2]),
    .out_valid(evt_hop_valid[3][1]),
    .out_ready(1'b1),
    .out_data(evt_hop[3][1])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e3_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[3][1]),
    .in_ready(),
    .in_data(evt_hop[3][1]),
    .out_valid(evt_hop_valid[3][0]),
    .out_ready(1'b1),
    .out_data(evt_hop[3][0])
  );

  ecr_channel_stage #(
    .WIDTH(EVT_BITS),
    .HANDSHAKE(1'b0)
  ) u_evt_stage_e3_col (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(evt_hop_valid[3][0]),
    .in_ready(),
    .in_data(evt_hop[3][0]),
    .out_valid(evt_col_valid[3]),
    .out_ready(1'b1),
    .out_data(evt_col[3])
  );

  for (genvar e = 0; e < 4; e++) begin : g_event
    assign evt_land_valid[e] = evt_col_valid[e];
    assign evt_land_set[e] = evt_col[e].evt_set;
    assign evt_land_pos[4*e +: 4] = evt_col[e].evt_pos;
    assign evt_land_crc_ok[e] = evt_col[e].evt_crc_ok;
    assign engine_job_ready[e] = evt_hop[e][0].job_ready;
    assign engine_mbist_done[e] = evt_col[e].mbist_done;
    assign engine_mbist_fail[e] = evt_col[e].mbist_fail;
    assign engine_mbist_fail_macro[2*e +: 2] = evt_col[e].mbist_fail_macro;
    assign engine_mbist_fail_addr[6*e +: 6] = evt_col[e].mbist_fail_addr;
  end

  // egress lanes, one stage in every channel from the engine to the merge: a two-entry stage beside
  // the engine, so its egr_ready stays a local register, and the rest held by the merge's ready
  ecr_channel_stage #(
    .WIDTH(EGR_BITS),
    .HANDSHAKE(1'b1)
  ) u_egr_stage_e0_c1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_hop_valid[0][0]),
    .in_ready(egr_hop_ready[0][0]),
    .in_data(egr_hop[0][0]),
    .out_valid(egr_hop_valid[0][1]),
    .out_ready(egr_hop_ready[0][1]),
    .out_data(egr_hop[0][1])
  );

  ecr_channel_stage #(
    .WIDTH(EGR_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_egr_stage_e0_c2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_hop_valid[0][1]),
    .in_ready(egr_hop_ready[0][1]),
    .in_data(egr_hop[0][1]),
    .out_valid(egr_hop_valid[0][2]),
    .out_ready(egr_hop_ready[0][2]),
    .out_data(egr_hop[0][2])
  );

  ecr_channel_stage #(
    .WIDTH(EGR_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_egr_stage_e0_c3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_hop_valid[0][2]),
    .in_ready(egr_hop_ready[0][2]),
    .in_data(egr_hop[0][2]),
    .out_valid(egr_hop_valid[0][3]),
    .out_ready(egr_hop_ready[0][3]),
    .out_data(egr_hop[0][3])
  );

  ecr_channel_stage #(
    .WIDTH(EGR_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_egr_stage_e0_c4 (
    .clk(core_clk),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_hop_valid[0][3]),
    .in_ready(egr_hop_ready[0][3]),
    .in_data(egr_hop[0][3]),
    .out_valid(egr_hop_valid[0][4]),
    .out_ready(egr_hop_ready[0][4]),
    .out_data(egr_hop[0][4])
  );

  ecr_channel_stage #(
    .WIDTH(EGR_BITS),
    .HANDSHAKE(1'b1)
  ) u_egr_stage_e1_c2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_hop_valid[1][1]),
    .in_ready(egr_hop_ready[1][1]),
    .in_data(egr_hop[1][1]),
    .out_valid(egr_hop_valid[1][2]),
    .out_ready(egr_hop_ready[1][2]),
    .out_data(egr_hop[1][2])
  );

  ecr_channel_stage #(
    .WIDTH(EGR_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_egr_stage_e1_c3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_hop_valid[1][2]),
    .in_ready(egr_hop_ready[1][2]),
    .in_data(egr_hop[1][2]),
    .out_valid(egr_hop_valid[1][3]),
    .out_ready(egr_hop_ready[1][3]),
    .out_data(egr_hop[1][3])
  );

  ecr_channel_stage #(
    .WIDTH(EGR_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_egr_stage_e1_c4 (
    .clk(core_clk),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_hop_valid[1][3]),
    .in_ready(egr_hop_ready[1][3]),
    .in_data(egr_hop[1][3]),
    .out_valid(egr_hop_valid[1][4]),
    .out_ready(egr_hop_ready[1][4]),
    .out_data(egr_hop[1][4])
  );

  ecr_channel_stage #(
    .WIDTH(EGR_BITS),
    .HANDSHAKE(1'b1)
  ) u_egr_stage_e2_c3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_hop_valid[2][2]),
    .in_ready(egr_hop_ready[2][2]),
    .in_data(egr_hop[2][2]),
    .out_valid(egr_hop_valid[2][3]),
    .out_ready(egr_hop_ready[2][3]),
    .out_data(egr_hop[2][3])
  );

  ecr_channel_stage #(
    .WIDTH(EGR_BITS),
    .HANDSHAKE(1'b1),
    .STALL(1'b1)
  ) u_egr_stage_e2_c4 (
    .clk(core_clk),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_hop_valid[2][3]),
    .in_ready(egr_hop_ready[2][3]),
    .in_data(egr_hop[2][3]),
    .out_valid(egr_hop_valid[2][4]),
    .out_ready(egr_hop_ready[2][4]),
    .out_data(egr_hop[2][4])
  );

  ecr_channel_stage #(
    .WIDTH(EGR_BITS),
    .HANDSHAKE(1'b1)
  ) u_egr_stage_e3_c4 (
    .clk(core_clk),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .in_valid(egr_hop_valid[3][3]),
    .in_ready(egr_hop_ready[3][3]),
    .in_data(egr_hop[3][3]),
    .out_valid(egr_hop_valid[3][4]),
    .out_ready(egr_hop_ready[3][4]),
    .out_data(egr_hop[3][4])
  );

  for (genvar e = 0; e < 4; e++) begin : g_egress
    assign egr_valid[e] = egr_hop_valid[e][4];
    assign egr_hop_ready[e][4] = egr_ready[e];
    assign egr_data[128*e +: 128] = egr_hop[e][4].data;
    assign egr_set[e] = egr_hop[e][4].set;
    assign egr_row[2*e +: 2] = egr_hop[e][4].row;
    assign egr_word[3*e +: 3] = egr_hop[e][4].word;
    assign egr_half[e] = egr_hop[e][4].half;
    assign egr_last[e] = egr_hop[e][4].last;
  end

  // completion records, from the column east to the merge
  ecr_channel_stage #(
    .WIDTH(64),
    .HANDSHAKE(1'b1)
  ) u_rec_stage_col (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(rec_valid),
    .in_ready(rec_ready),
    .in_data(rec_data),
    .out_valid(rec_col_valid),
    .out_ready(rec_col_ready),
    .out_data(rec_col)
  );

  ecr_channel_stage #(
    .WIDTH(64),
    .HANDSHAKE(1'b1)
  ) u_rec_stage_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(rec_col_valid),
    .in_ready(rec_col_ready),
    .in_data(rec_col),
    .out_valid(rec_hop_valid[0]),
    .out_ready(rec_hop_ready[0]),
    .out_data(rec_hop[0])
  );

  ecr_channel_stage #(
    .WIDTH(64),
    .HANDSHAKE(1'b1)
  ) u_rec_stage_c1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(rec_hop_valid[0]),
    .in_ready(rec_hop_ready[0]),
    .in_data(rec_hop[0]),
    .out_valid(rec_hop_valid[1]),
    .out_ready(rec_hop_ready[1]),
    .out_data(rec_hop[1])
  );

  ecr_channel_stage #(
    .WIDTH(64),
    .HANDSHAKE(1'b1)
  ) u_rec_stage_c2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(rec_hop_valid[1]),
    .in_ready(rec_hop_ready[1]),
    .in_data(rec_hop[1]),
    .out_valid(rec_hop_valid[2]),
    .out_ready(rec_hop_ready[2]),
    .out_data(rec_hop[2])
  );

  ecr_channel_stage #(
    .WIDTH(64),
    .HANDSHAKE(1'b1)
  ) u_rec_stage_c3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(rec_hop_valid[2]),
    .in_ready(rec_hop_ready[2]),
    .in_data(rec_hop[2]),
    .out_valid(rec_hop_valid[3]),
    .out_ready(rec_hop_ready[3]),
    .out_data(rec_hop[3])
  );

  assign rec_hop_ready[3] = merge_rec_ready;

  // job done, from the merge west to the column
  assign done_hop_valid[4] = done_valid;
  assign done_hop[4] = {done_engine, done_set};

  ecr_channel_stage #(
    .WIDTH(3),
    .HANDSHAKE(1'b0)
  ) u_done_stage_c3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(done_hop_valid[4]),
    .in_ready(),
    .in_data(done_hop[4]),
    .out_valid(done_hop_valid[3]),
    .out_ready(1'b1),
    .out_data(done_hop[3])
  );

  ecr_channel_stage #(
    .WIDTH(3),
    .HANDSHAKE(1'b0)
  ) u_done_stage_c2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(done_hop_valid[3]),
    .in_ready(),
    .in_data(done_hop[3]),
    .out_valid(done_hop_valid[2]),
    .out_ready(1'b1),
    .out_data(done_hop[2])
  );

  ecr_channel_stage #(
    .WIDTH(3),
    .HANDSHAKE(1'b0)
  ) u_done_stage_c1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(done_hop_valid[2]),
    .in_ready(),
    .in_data(done_hop[2]),
    .out_valid(done_hop_valid[1]),
    .out_ready(1'b1),
    .out_data(done_hop[1])
  );

  ecr_channel_stage #(
    .WIDTH(3),
    .HANDSHAKE(1'b0)
  ) u_done_stage_c0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(done_hop_valid[1]),
    .in_ready(),
    .in_data(done_hop[1]),
    .out_valid(done_hop_valid[0]),
    .out_ready(1'b1),
    .out_data(done_hop[0])
  );

  ecr_channel_stage #(
    .WIDTH(3),
    .HANDSHAKE(1'b0)
  ) u_done_stage_col (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(done_hop_valid[0]),
    .in_ready(),
    .in_data(done_hop[0]),
    .out_valid(tracker_done_valid),
    .out_ready(1'b1),
    .out_data(done_col)
  );

  // engines, west to east
  ecr_engine u_engine0 (
    .clk(core_clk),
    .rst_n(engine_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .ing_valid(ing_hop_valid[0][1]),
    .ing_ready(ing_hop_ready[0][1]),
    .ing_data(ing_hop[0][1].data),
    .ing_set(ing_hop[0][1].set),
    .ing_pos(ing_hop[0][1].pos),
    .ing_word(ing_hop[0][1].word),
    .ing_crc(ing_hop[0][1].crc),
    .ing_owner(ing_hop[0][1].owner),
    .job_valid(job_hop[0].valid[0]),
    .job_ready(evt_hop[0][1].job_ready),
    .job_op(job_hop[0].op),
    .job_set(job_hop[0].set),
    .job_rows(job_hop[0].rows),
    .job_owner(job_hop[0].owner),
    .job_coef(job_hop[0].coef),
    .egr_valid(egr_hop_valid[0][0]),
    .egr_ready(egr_hop_ready[0][0]),
    .egr_data(egr_hop[0][0].data),
    .egr_set(egr_hop[0][0].set),
    .egr_row(egr_hop[0][0].row),
    .egr_word(egr_hop[0][0].word),
    .egr_half(egr_hop[0][0].half),
    .egr_last(egr_hop[0][0].last),
    .evt_land_valid(evt_hop_valid[0][1]),
    .evt_land_set(evt_hop[0][1].evt_set),
    .evt_land_pos(evt_hop[0][1].evt_pos),
    .evt_land_crc_ok(evt_hop[0][1].evt_crc_ok),
    .mbist_start(job_hop[0].mbist_start[0]),
    .mbist_done(evt_hop[0][1].mbist_done),
    .mbist_fail(evt_hop[0][1].mbist_fail),
    .mbist_fail_macro(evt_hop[0][1].mbist_fail_macro),
    .mbist_fail_addr(evt_hop[0][1].mbist_fail_addr)
  );

  ecr_engine u_engine1 (
    .clk(core_clk),
    .rst_n(engine_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .ing_valid(ing_hop_valid[1][2]),
    .ing_ready(ing_hop_ready[1][2]),
    .ing_data(ing_hop[1][2].data),
    .ing_set(ing_hop[1][2].set),
    .ing_pos(ing_hop[1][2].pos),
    .ing_word(ing_hop[1][2].word),
    .ing_crc(ing_hop[1][2].crc),
    .ing_owner(ing_hop[1][2].owner),
    .job_valid(job_hop[1].valid[1]),
    .job_ready(evt_hop[1][2].job_ready),
    .job_op(job_hop[1].op),
    .job_set(job_hop[1].set),
    .job_rows(job_hop[1].rows),
    .job_owner(job_hop[1].owner),
    .job_coef(job_hop[1].coef),
    .egr_valid(egr_hop_valid[1][1]),
    .egr_ready(egr_hop_ready[1][1]),
    .egr_data(egr_hop[1][1].data),
    .egr_set(egr_hop[1][1].set),
    .egr_row(egr_hop[1][1].row),
    .egr_word(egr_hop[1][1].word),
    .egr_half(egr_hop[1][1].half),
    .egr_last(egr_hop[1][1].last),
    .evt_land_valid(evt_hop_valid[1][2]),
    .evt_land_set(evt_hop[1][2].evt_set),
    .evt_land_pos(evt_hop[1][2].evt_pos),
    .evt_land_crc_ok(evt_hop[1][2].evt_crc_ok),
    .mbist_start(job_hop[1].mbist_start[1]),
    .mbist_done(evt_hop[1][2].mbist_done),
    .mbist_fail(evt_hop[1][2].mbist_fail),
    .mbist_fail_macro(evt_hop[1][2].mbist_fail_macro),
    .mbist_fail_addr(evt_hop[1][2].mbist_fail_addr)
  );

  ecr_engine u_engine2 (
    .clk(core_clk),
    .rst_n(engine_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .ing_valid(ing_hop_valid[2][3]),
    .ing_ready(ing_hop_ready[2][3]),
    .ing_data(ing_hop[2][3].data),
    .ing_set(ing_hop[2][3].set),
    .ing_pos(ing_hop[2][3].pos),
    .ing_word(ing_hop[2][3].word),
    .ing_crc(ing_hop[2][3].crc),
    .ing_owner(ing_hop[2][3].owner),
    .job_valid(job_hop[2].valid[2]),
    .job_ready(evt_hop[2][3].job_ready),
    .job_op(job_hop[2].op),
    .job_set(job_hop[2].set),
    .job_rows(job_hop[2].rows),
    .job_owner(job_hop[2].owner),
    .job_coef(job_hop[2].coef),
    .egr_valid(egr_hop_valid[2][2]),
    .egr_ready(egr_hop_ready[2][2]),
    .egr_data(egr_hop[2][2].data),
    .egr_set(egr_hop[2][2].set),
    .egr_row(egr_hop[2][2].row),
    .egr_word(egr_hop[2][2].word),
    .egr_half(egr_hop[2][2].half),
    .egr_last(egr_hop[2][2].last),
    .evt_land_valid(evt_hop_valid[2][3]),
    .evt_land_set(evt_hop[2][3].evt_set),
    .evt_land_pos(evt_hop[2][3].evt_pos),
    .evt_land_crc_ok(evt_hop[2][3].evt_crc_ok),
    .mbist_start(job_hop[2].mbist_start[2]),
    .mbist_done(evt_hop[2][3].mbist_done),
    .mbist_fail(evt_hop[2][3].mbist_fail),
    .mbist_fail_macro(evt_hop[2][3].mbist_fail_macro),
    .mbist_fail_addr(evt_hop[2][3].mbist_fail_addr)
  );

  ecr_engine u_engine3 (
    .clk(core_clk),
    .rst_n(engine_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .ing_valid(ing_hop_valid[3][4]),
    .ing_ready(ing_hop_ready[3][4]),
    .ing_data(ing_hop[3][4].data),
    .ing_set(ing_hop[3][4].set),
    .ing_pos(ing_hop[3][4].pos),
    .ing_word(ing_hop[3][4].word),
    .ing_crc(ing_hop[3][4].crc),
    .ing_owner(ing_hop[3][4].owner),
    .job_valid(job_hop[3].valid[3]),
    .job_ready(evt_hop[3][4].job_ready),
    .job_op(job_hop[3].op),
    .job_set(job_hop[3].set),
    .job_rows(job_hop[3].rows),
    .job_owner(job_hop[3].owner),
    .job_coef(job_hop[3].coef),
    .egr_valid(egr_hop_valid[3][3]),
    .egr_ready(egr_hop_ready[3][3]),
    .egr_data(egr_hop[3][3].data),
    .egr_set(egr_hop[3][3].set),
    .egr_row(egr_hop[3][3].row),
    .egr_word(egr_hop[3][3].word),
    .egr_half(egr_hop[3][3].half),
    .egr_last(egr_hop[3][3].last),
    .evt_land_valid(evt_hop_valid[3][4]),
    .evt_land_set(evt_hop[3][4].evt_set),
    .evt_land_pos(evt_hop[3][4].evt_pos),
    .evt_land_crc_ok(evt_hop[3][4].evt_crc_ok),
    .mbist_start(job_hop[3].mbist_start[3]),
    .mbist_done(evt_hop[3][4].mbist_done),
    .mbist_fail(evt_hop[3][4].mbist_fail),
    .mbist_fail_macro(evt_hop[3][4].mbist_fail_macro),
    .mbist_fail_addr(evt_hop[3][4].mbist_fail_addr)
  );

  // The job bus grants a beat only when its engine will take it on arrival. From an arbitrary start
  // state the logic runs unreset until the synchronized reset first takes effect, two edges after the
  // pin, so the check skips an edge only while the pin has been low at it and the two edges before.
  // In mid-traffic the two edges after the pin falls are checked.
  for (genvar e = 0; e < 4; e++) begin : g_job_check
    always_ff @(posedge core_clk) begin
      if (core_rst_n && job_hop[e].valid[e]) begin
        assert (evt_hop[e][e+1].job_ready || (rst_n || $past(rst_n) || $past(rst_n, 2)) !== 1'b1)
          else $error("ecr_top: u_engine%0d refused a job beat", e);
      end
    end
  end

  // MBIST controller and TAP
  ecr_mbist_ctrl u_mbist_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .capture_hold(capture_hold),
    .test_mode(test_mode),
    .slots_busy(slots_busy),
    .mbist_lock(mbist_lock),
    .tap_start_request(tap_start_request),
    .tap_start_refuse(tap_start_refuse),
    .tap_start_ack(tap_start_ack),
    .tap_status_request(tap_status_request),
    .tap_status_data(tap_status_data),
    .tap_status_ack(tap_status_ack),
    .engine_mbist_start(engine_mbist_start),
    .engine_mbist_done(engine_mbist_done),
    .engine_mbist_fail(engine_mbist_fail),
    .engine_mbist_fail_macro(engine_mbist_fail_macro),
    .engine_mbist_fail_addr(engine_mbist_fail_addr),
    .sram_mbist_enable(sram_mbist_enable),
    .sram_mbist_write(sram_mbist_write),
    .sram_mbist_address(sram_mbist_address),
    .sram_mbist_write_data(sram_mbist_write_data),
    .sram_mbist_read_data(sram_mbist_read_data),
    .regfile_mbist_enable(regfile_mbist_enable),
    .regfile_mbist_write(regfile_mbist_write),
    .regfile_mbist_address(regfile_mbist_address),
    .regfile_mbist_write_data(regfile_mbist_write_data),
    .regfile_mbist_read_data(regfile_mbist_read_data)
  );

  ecr_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .mbist_start_request(tap_start_request),
    .mbist_start_refuse(tap_start_refuse),
    .mbist_start_ack(tap_start_ack),
    .mbist_status_request(tap_status_request),
    .mbist_status_data(tap_status_data),
    .mbist_status_ack(tap_status_ack)
  );

  // APB registers
  ecr_apb_regs u_apb_regs (
    .pclk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .capture_hold(capture_hold),
    .cfg_deadline(cfg_deadline),
    .cfg_abandon(cfg_abandon),
    .cfg_quiet(cfg_quiet),
    .quiet_active(quiet_active),
    .slots_busy(slots_busy),
    .cnt_stale_pulse(cnt_stale_pulse),
    .miss_flag(miss_flag),
    .miss_mask(miss_mask),
    .miss_clear(miss_clear),
    .mtx_wr_valid(mtx_wr_valid),
    .mtx_wr_index(mtx_wr_index),
    .mtx_wr_kind(mtx_wr_kind),
    .mtx_wr_word(mtx_wr_word),
    .mtx_wr_data(mtx_wr_data),
    .mtx_wr_ready(mtx_wr_ready)
  );

  // egress merge
  ecr_merge u_merge (
    .clk(core_clk),
    .rst_port_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .job_valid(job_hop[3].valid),
    .job_op(job_hop[3].op),
    .job_meta(job_hop[3].coef[35:0]),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_set(egr_set),
    .egr_row(egr_row),
    .egr_word(egr_word),
    .egr_half(egr_half),
    .egr_last(egr_last),
    .rec_valid(rec_hop_valid[3]),
    .rec_ready(merge_rec_ready),
    .rec_data(rec_hop[3]),
    .rdat_valid(rdat_valid),
    .rdat_ready(rdat_ready),
    .rdat_data(rdat_data),
    .rdat_info(rdat_info),
    .done_valid(done_valid),
    .done_engine(done_engine),
    .done_set(done_set),
    .east_rst_n(east_rst_n)
  );

  // the top's own chains are stitched after placement
  assign scan_out[39:32] = '0;

endmodule
