// Decode engine: lands survivor words with their CRC check, decodes a landing set into up to four
// rebuilt segments and sends them out on the egress lane. Jobs (COEF, CLAIM, CLEAR, DECODE) are taken
// in order; the MAC array and its coefficients run on a clock gated by the decode activity.
module ecr_engine #(
  parameter int BYTE_COLUMNS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_set,
  input  logic [3:0]   ing_pos,
  input  logic [2:0]   ing_word,
  input  logic [31:0]  ing_crc,
  input  logic [14:0]  ing_owner,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_op,
  input  logic         job_set,
  input  logic [3:0]   job_rows,
  input  logic [14:0]  job_owner,
  input  logic [47:0]  job_coef,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic         egr_set,
  output logic [1:0]   egr_row,
  output logic [2:0]   egr_word,
  output logic         egr_half,
  output logic         egr_last,

  output logic         evt_land_valid,
  output logic         evt_land_set,
  output logic [3:0]   evt_land_pos,
  output logic         evt_land_crc_ok,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic [1:0]   mbist_fail_macro,
  output logic [5:0]   mbist_fail_addr
);

  localparam int QUEUE_SLOTS = 6;

  // Only whole groups of eight columns that divide the 32-byte word are built.
  if (BYTE_COLUMNS != 16 && BYTE_COLUMNS != 32) begin : g_bad_columns
    $error("ecr_engine: BYTE_COLUMNS must be 16 or 32");
  end

  // The synchronized reset is registered once more here, so its wide fan-out inside the engine
  // has a whole cycle.
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // job operations
  logic        claim_valid;
  logic        clear_valid;
  logic        op_set;
  logic [14:0] op_owner;

  // ingress words
  logic [$clog2(QUEUE_SLOTS+1)-1:0] queue_used;
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_set;
  logic [3:0]   word_pos;
  logic [2:0]   word_index;
  logic [31:0]  word_crc;
  logic [1:0]   word_bank;
  logic [5:0]   word_addr;

  ecr_engine_ingress #(
    .QUEUE_SLOTS(QUEUE_SLOTS)
  ) u_ingress (
    .clk(clk),
    .rst_n(rst_q_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_set(ing_set),
    .ing_pos(ing_pos),
    .ing_word(ing_word),
    .ing_crc(ing_crc),
    .ing_owner(ing_owner),
    .claim_valid(claim_valid),
    .clear_valid(clear_valid),
    .op_set(op_set),
    .op_owner(op_owner),
    .queue_used(queue_used),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_set(word_set),
    .word_pos(word_pos),
    .word_index(word_index),
    .word_crc(word_crc),
    .word_bank(word_bank),
    .word_addr(word_addr)
  );

  ecr_engine_crc u_crc (
    .clk(clk),
    .rst_n(rst_q_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_set(word_set),
    .word_pos(word_pos),
    .word_index(word_index),
    .word_crc(word_crc),
    .clear_valid(clear_valid),
    .clear_set(op_set),
    .evt_land_valid(evt_land_valid),
    .evt_land_set(evt_land_set),
    .evt_land_pos(evt_land_pos),
    .evt_land_crc_ok(evt_land_crc_ok)
  );

  // MBIST access
  logic              test_sel;
  logic              test_ce;
  logic              test_we;
  logic [5:0]        test_addr;
  logic [255:0]      test_wdata;
  logic [3:0][255:0] test_rdata;

  // landing buffer
  logic         rd_attempt;
  logic [1:0]   rd_bank;
  logic [5:0]   rd_addr;
  logic         rd_fire;
  logic [255:0] rd_data;

  ecr_engine_landing #(
    .QUEUE_SLOTS(QUEUE_SLOTS)
  ) u_landing (
    .clk(clk),
    .rst_n(rst_q_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .enq_valid(word_valid),
    .enq_bank(word_bank),
    .enq_addr(word_addr),
    .enq_data(word_data),
    .queue_used(queue_used),
    .clear_valid(clear_valid),
    .clear_set(op_set),
    .rd_attempt(rd_attempt),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_fire(rd_fire),
    .rd_data(rd_data),
    .mbist_sel(test_sel),
    .mbist_ce(test_ce),
    .mbist_we(test_we),
    .mbist_addr(test_addr),
    .mbist_wdata(test_wdata),
    .mbist_rdata(test_rdata[2:0])
  );

  // jobs and read sequence
  logic        start_valid;
  logic        start_outset;
  logic        start_set;
  logic [3:0]  start_rows;
  logic [1:0]  outset_free;
  logic        mac_valid;
  logic [31:0] mac_coef;
  logic        mac_first;
  logic        mac_last;
  logic [2:0]  mac_word;
  logic        mac_outset;
  logic        jobs_busy;

  ecr_engine_jobs #(
    .BYTE_COLUMNS(BYTE_COLUMNS)
  ) u_jobs (
    .clk(clk),
    .rst_n(rst_q_n),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_op(job_op),
    .job_set(job_set),
    .job_rows(job_rows),
    .job_owner(job_owner),
    .job_coef(job_coef),
    .claim_valid(claim_valid),
    .clear_valid(clear_valid),
    .op_set(op_set),
    .op_owner(op_owner),
    .rd_attempt(rd_attempt),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_fire(rd_fire),
    .outset_free(outset_free),
    .start_valid(start_valid),
    .start_outset(start_outset),
    .start_set(start_set),
    .start_rows(start_rows),
    .mac_valid(mac_valid),
    .mac_coef(mac_coef),
    .mac_first(mac_first),
    .mac_last(mac_last),
    .mac_word(mac_word),
    .mac_outset(mac_outset),
    .busy(jobs_busy)
  );

  // MAC array on the gated clock
  logic              mac_busy;
  logic              mac_enable;
  logic              mac_clk;
  logic              res_valid;
  logic [2:0]        res_word;
  logic              res_outset;
  logic [3:0][255:0] res_data;

  assign mac_enable = jobs_busy | mac_busy;

  ecr_clock_gate u_mac_clock_gate (
    .clk(clk),
    .enable(mac_enable),
    .scan_en(scan_en),
    .gated_clk(mac_clk)
  );

  ecr_engine_mac #(
    .BYTE_COLUMNS(BYTE_COLUMNS)
  ) u_mac (
    .clk(clk),
    .gated_clk(mac_clk),
    .rst_n(rst_q_n),
    .in_valid(mac_valid),
    .in_coef(mac_coef),
    .in_first(mac_first),
    .in_last(mac_last),
    .in_word(mac_word),
    .in_outset(mac_outset),
    .in_data(rd_data),
    .res_valid(res_valid),
    .res_word(res_word),
    .res_outset(res_outset),
    .res_data(res_data),
    .busy(mac_busy)
  );

  // output buffer and egress
  logic [1:0]      outset_ready;
  logic [1:0]      outset_set;
  logic [1:0][3:0] outset_rows;
  logic            done_valid;
  logic            done_outset;
  logic            out_rd_req;
  logic [5:0]      out_rd_addr;
  logic            out_rd_grant;
  logic [255:0]    out_rd_data;

  ecr_engine_outbuf u_outbuf (
    .clk(clk),
    .rst_n(rst_q_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .start_valid(start_valid),
    .start_outset(start_outset),
    .start_set(start_set),
    .start_rows(start_rows),
    .outset_free(outset_free),
    .res_valid(res_valid),
    .res_word(res_word),
    .res_outset(res_outset),
    .res_data(res_data),
    .outset_ready(outset_ready),
    .outset_set(outset_set),
    .outset_rows(outset_rows),
    .done_valid(done_valid),
    .done_outset(done_outset),
    .rd_req(out_rd_req),
    .rd_addr(out_rd_addr),
    .rd_grant(out_rd_grant),
    .rd_data(out_rd_data),
    .mbist_sel(test_sel),
    .mbist_ce(test_ce),
    .mbist_we(test_we),
    .mbist_addr(test_addr),
    .mbist_wdata(test_wdata),
    .mbist_rdata(test_rdata[3])
  );

  ecr_engine_egress u_egress (
    .clk(clk),
    .rst_n(rst_q_n),
    .outset_ready(outset_ready),
    .outset_set(outset_set),
    .outset_rows(outset_rows),
    .done_valid(done_valid),
    .done_outset(done_outset),
    .rd_req(out_rd_req),
    .rd_addr(out_rd_addr),
    .rd_grant(out_rd_grant),
    .rd_data(out_rd_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_set(egr_set),
    .egr_row(egr_row),
    .egr_word(egr_word),
    .egr_half(egr_half),
    .egr_last(egr_last)
  );

  // MBIST collar
  ecr_engine_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_q_n),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_macro(mbist_fail_macro),
    .mbist_fail_addr(mbist_fail_addr),
    .test_sel(test_sel),
    .test_ce(test_ce),
    .test_we(test_we),
    .test_addr(test_addr),
    .test_wdata(test_wdata),
    .test_rdata(test_rdata)
  );

endmodule
