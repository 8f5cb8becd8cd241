// Top level of the read reconstruction block. The tracker splits parent reads and drives the four
// engines, the crossbar ingress spreads survivor beats over their lanes, and the merge packs their
// output with the completion records onto rdat. Completions enter and shard requests leave through
// one port register each, which the tracker's budget from an error completion to its parity read
// counts. Survivor beats and rdat beats are registered inside the ingress and the merge. The
// engines share one registered job bus, which carries coefficients an eighth a beat.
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

  // ingress lanes
  logic [3:0]    ing_valid;
  logic [3:0]    ing_ready;
  logic [1023:0] ing_data;
  logic [3:0]    ing_set;
  logic [15:0]   ing_pos;
  logic [11:0]   ing_word;
  logic [127:0]  ing_crc;
  logic [59:0]   ing_owner;

  // tracker jobs, one register per engine
  logic [3:0]    tracker_job_valid;
  logic [3:0]    tracker_job_ready;
  logic [7:0]    tracker_job_op;
  logic [3:0]    tracker_job_set;
  logic [15:0]   tracker_job_rows;
  logic [59:0]   tracker_job_owner;
  logic [1535:0] tracker_job_coef;
  logic [143:0]  tracker_job_meta;

  // shared job bus and events
  logic [3:0]    job_valid;
  logic [3:0]    job_ready;
  logic [1:0]    job_op;
  logic          job_set;
  logic [3:0]    job_rows;
  logic [14:0]   job_owner;
  logic [47:0]   job_coef;
  logic [35:0]   job_meta;
  logic [3:0]    evt_land_valid;
  logic [3:0]    evt_land_set;
  logic [15:0]   evt_land_pos;
  logic [3:0]    evt_land_crc_ok;

  // egress lanes
  logic [3:0]    egr_valid;
  logic [3:0]    egr_ready;
  logic [511:0]  egr_data;
  logic [3:0]    egr_set;
  logic [7:0]    egr_row;
  logic [11:0]   egr_word;
  logic [3:0]    egr_half;
  logic [3:0]    egr_last;

  // merge to tracker
  logic        done_valid;
  logic [1:0]  done_engine;
  logic        done_set;
  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;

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

  assign sreq_valid = sreq_main_valid;
  assign sreq_data = sreq_main_data;

  // The core reset asserts at once at the port, before the first clock edge clears the tracker.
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
    .scpl_valid(scpl_valid_q),
    .scpl_data(scpl_data_q),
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
    .regfile_mbist_enable(regfile_mbist_enable),
    .regfile_mbist_write(regfile_mbist_write),
    .regfile_mbist_address(regfile_mbist_address),
    .regfile_mbist_write_data(regfile_mbist_write_data),
    .regfile_mbist_read_data(regfile_mbist_read_data)
  );

  // shared job bus to the engines
  ecr_job_bus u_job_bus (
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
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_op(job_op),
    .job_set(job_set),
    .job_rows(job_rows),
    .job_owner(job_owner),
    .job_coef(job_coef),
    .job_meta(job_meta)
  );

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
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_set(ing_set),
    .ing_pos(ing_pos),
    .ing_word(ing_word),
    .ing_crc(ing_crc),
    .ing_owner(ing_owner)
  );

  // engines, west to east
  ecr_engine u_engine0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .ing_valid(ing_valid[0]),
    .ing_ready(ing_ready[0]),
    .ing_data(ing_data[255:0]),
    .ing_set(ing_set[0]),
    .ing_pos(ing_pos[3:0]),
    .ing_word(ing_word[2:0]),
    .ing_crc(ing_crc[31:0]),
    .ing_owner(ing_owner[14:0]),
    .job_valid(job_valid[0]),
    .job_ready(job_ready[0]),
    .job_op(job_op),
    .job_set(job_set),
    .job_rows(job_rows),
    .job_owner(job_owner),
    .job_coef(job_coef),
    .egr_valid(egr_valid[0]),
    .egr_ready(egr_ready[0]),
    .egr_data(egr_data[127:0]),
    .egr_set(egr_set[0]),
    .egr_row(egr_row[1:0]),
    .egr_word(egr_word[2:0]),
    .egr_half(egr_half[0]),
    .egr_last(egr_last[0]),
    .evt_land_valid(evt_land_valid[0]),
    .evt_land_set(evt_land_set[0]),
    .evt_land_pos(evt_land_pos[3:0]),
    .evt_land_crc_ok(evt_land_crc_ok[0]),
    .mbist_start(engine_mbist_start[0]),
    .mbist_done(engine_mbist_done[0]),
    .mbist_fail(engine_mbist_fail[0]),
    .mbist_fail_macro(engine_mbist_fail_macro[1:0]),
    .mbist_fail_addr(engine_mbist_fail_addr[5:0])
  );

  ecr_engine u_engine1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .ing_valid(ing_valid[1]),
    .ing_ready(ing_ready[1]),
    .ing_data(ing_data[511:256]),
    .ing_set(ing_set[1]),
    .ing_pos(ing_pos[7:4]),
    .ing_word(ing_word[5:3]),
    .ing_crc(ing_crc[63:32]),
    .ing_owner(ing_owner[29:15]),
    .job_valid(job_valid[1]),
    .job_ready(job_ready[1]),
    .job_op(job_op),
    .job_set(job_set),
    .job_rows(job_rows),
    .job_owner(job_owner),
    .job_coef(job_coef),
    .egr_valid(egr_valid[1]),
    .egr_ready(egr_ready[1]),
    .egr_data(egr_data[255:128]),
    .egr_set(egr_set[1]),
    .egr_row(egr_row[3:2]),
    .egr_word(egr_word[5:3]),
    .egr_half(egr_half[1]),
    .egr_last(egr_last[1]),
    .evt_land_valid(evt_land_valid[1]),
    .evt_land_set(evt_land_set[1]),
    .evt_land_pos(evt_land_pos[7:4]),
    .evt_land_crc_ok(evt_land_crc_ok[1]),
    .mbist_start(engine_mbist_start[1]),
    .mbist_done(engine_mbist_done[1]),
    .mbist_fail(engine_mbist_fail[1]),
    .mbist_fail_macro(engine_mbist_fail_macro[3:2]),
    .mbist_fail_addr(engine_mbist_fail_addr[11:6])
  );

  ecr_engine u_engine2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .ing_valid(ing_valid[2]),
    .ing_ready(ing_ready[2]),
    .ing_data(ing_data[767:512]),
    .ing_set(ing_set[2]),
    .ing_pos(ing_pos[11:8]),
    .ing_word(ing_word[8:6]),
    .ing_crc(ing_crc[95:64]),
    .ing_owner(ing_owner[44:30]),
    .job_valid(job_valid[2]),
    .job_ready(job_ready[2]),
    .job_op(job_op),
    .job_set(job_set),
    .job_rows(job_rows),
    .job_owner(job_owner),
    .job_coef(job_coef),
    .egr_valid(egr_valid[2]),
    .egr_ready(egr_ready[2]),
    .egr_data(egr_data[383:256]),
    .egr_set(egr_set[2]),
    .egr_row(egr_row[5:4]),
    .egr_word(egr_word[8:6]),
    .egr_half(egr_half[2]),
    .egr_last(egr_last[2]),
    .evt_land_valid(evt_land_valid[2]),
    .evt_land_set(evt_land_set[2]),
    .evt_land_pos(evt_land_pos[11:8]),
    .evt_land_crc_ok(evt_land_crc_ok[2]),
    .mbist_start(engine_mbist_start[2]),
    .mbist_done(engine_mbist_done[2]),
    .mbist_fail(engine_mbist_fail[2]),
    .mbist_fail_macro(engine_mbist_fail_macro[5:4]),
    .mbist_fail_addr(engine_mbist_fail_addr[17:12])
  );

  ecr_engine u_engine3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .ing_valid(ing_valid[3]),
    .ing_ready(ing_ready[3]),
    .ing_data(ing_data[1023:768]),
    .ing_set(ing_set[3]),
    .ing_pos(ing_pos[15:12]),
    .ing_word(ing_word[11:9]),
    .ing_crc(ing_crc[127:96]),
    .ing_owner(ing_owner[59:45]),
    .job_valid(job_valid[3]),
    .job_ready(job_ready[3]),
    .job_op(job_op),
    .job_set(job_set),
    .job_rows(job_rows),
    .job_owner(job_owner),
    .job_coef(job_coef),
    .egr_valid(egr_valid[3]),
    .egr_ready(egr_ready[3]),
    .egr_data(egr_data[511:384]),
    .egr_set(egr_set[3]),
    .egr_row(egr_row[7:6]),
    .egr_word(egr_word[11:9]),
    .egr_half(egr_half[3]),
    .egr_last(egr_last[3]),
    .evt_land_valid(evt_land_valid[3]),
    .evt_land_set(evt_land_set[3]),
    .evt_land_pos(evt_land_pos[15:12]),
    .evt_land_crc_ok(evt_land_crc_ok[3]),
    .mbist_start(engine_mbist_start[3]),
    .mbist_done(engine_mbist_done[3]),
    .mbist_fail(engine_mbist_fail[3]),
    .mbist_fail_macro(engine_mbist_fail_macro[7:6]),
    .mbist_fail_addr(engine_mbist_fail_addr[23:18])
  );

  // MBIST controller and TAP
  ecr_mbist_ctrl u_mbist_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .capture_hold(capture_hold),
    .test_mode(test_mode),
    .slots_busy(slots_busy),
    .mbist_lock(mbist_lock),
    .tap_start_request(tap_start_request),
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
    .rst_n(core_rst_n),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_op(job_op),
    .job_meta(job_meta),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_set(egr_set),
    .egr_row(egr_row),
    .egr_word(egr_word),
    .egr_half(egr_half),
    .egr_last(egr_last),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rdat_valid(rdat_valid),
    .rdat_ready(rdat_ready),
    .rdat_data(rdat_data),
    .rdat_info(rdat_info),
    .done_valid(done_valid),
    .done_engine(done_engine),
    .done_set(done_set)
  );

  // the top's own chains are stitched after placement
  assign scan_out[39:32] = '0;

endmodule
