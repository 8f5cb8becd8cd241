// MBIST run of the decode engine with a stuck-at fault planted in landing bank 1
module tb_engine_fault;

  localparam int FAULT_ADDR = 37;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic [1:0] mbist_fail_macro;
  logic [5:0] mbist_fail_addr;
  logic [7:0] scan_out;
  logic ing_ready;
  logic job_ready;
  logic egr_valid;
  logic [127:0] egr_data;
  logic egr_set;
  logic [1:0] egr_row;
  logic [2:0] egr_word;
  logic egr_half;
  logic egr_last;
  logic evt_land_valid;
  logic evt_land_set;
  logic [3:0] evt_land_pos;
  logic evt_land_crc_ok;

  always #0.357 clk = ~clk;

  ecr_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .ing_valid(1'b0),
    .ing_ready(ing_ready),
    .ing_data(256'd0),
    .ing_set(1'b0),
    .ing_pos(4'd0),
    .ing_word(3'd0),
    .ing_crc(32'd0),
    .ing_owner(15'd0),
    .job_valid(1'b0),
    .job_ready(job_ready),
    .job_op(2'd0),
    .job_set(1'b0),
    .job_rows(4'd0),
    .job_owner(15'd0),
    .job_coef(48'd0),
    .egr_valid(egr_valid),
    .egr_ready(1'b1),
    .egr_data(egr_data),
    .egr_set(egr_set),
    .egr_row(egr_row),
    .egr_word(egr_word),
    .egr_half(egr_half),
    .egr_last(egr_last),
    .evt_land_valid(evt_land_valid),
    .evt_land_set(evt_land_set),
    .evt_land_pos(evt_land_pos),
    .evt_land_crc_ok(evt_land_crc_ok),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_macro(mbist_fail_macro),
    .mbist_fail_addr(mbist_fail_addr)
  );

  defparam dut.u_landing.g_bank[1].u_sram.u_macro.FAULT_ADDR = FAULT_ADDR;
  defparam dut.u_landing.g_bank[1].u_sram.u_macro.FAULT_BIT = 200;

  initial begin
    int guard;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    guard = 0;
    while (!mbist_done && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    $display("mbist with a fault in macro 1 at address %0d: done %0d fail %0d macro %0d address %0d",
             FAULT_ADDR, mbist_done, mbist_fail, mbist_fail_macro, mbist_fail_addr);
    if (mbist_done && mbist_fail && mbist_fail_macro == 2'd1 && mbist_fail_addr == 6'(FAULT_ADDR)) begin
      $display("PASS tb_engine_fault");
    end else begin
      $error("FAIL tb_engine_fault: the planted fault was not reported");
    end
    $finish;
  end

endmodule
