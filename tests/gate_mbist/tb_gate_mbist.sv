// MBIST of ecr_top through the TAP; faults are planted by a defparam file that run.sh writes
`timescale 1ns/1ps
module tb_gate_mbist;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic scan_clk = 1'b0;

  always #0.357 clk = ~clk;
  always #2.5 pclk = ~pclk;
  always #10 tck = ~tck;
  always #2.5 scan_clk = ~scan_clk;

  // idle stimulus, no traffic
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          trst_n = 1'b0;

  logic          desc_ready;
  logic          sreq_valid;
  logic [127:0]  sreq_data;
  logic          sdat_ready;
  logic          rdat_valid;
  logic [511:0]  rdat_data;
  logic [31:0]   rdat_info;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic [39:0]   scan_out;

  ecr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(128'd0),
    .sreq_valid(sreq_valid),
    .sreq_ready(1'b1),
    .sreq_data(sreq_data),
    .scpl_valid(1'b0),
    .scpl_data(64'd0),
    .sdat_valid(1'b0),
    .sdat_ready(sdat_ready),
    .sdat_data(1024'd0),
    .sdat_tag(32'd0),
    .sdat_beat(1'b0),
    .sdat_crc(32'd0),
    .rdat_valid(rdat_valid),
    .rdat_ready(1'b1),
    .rdat_data(rdat_data),
    .rdat_info(rdat_info),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(12'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  tap_driver u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int DONE_LIMIT = 8192;

  int core_cycles = 0;
  always @(posedge clk) core_cycles++;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  initial begin
    int          expect_fail;
    int          expect_macro;
    int          expect_addr;
    logic [3:0]  captured;
    logic [63:0] shifted;
    logic [31:0] status;
    int          start_cycle;
    int          polls;

    $timeformat(-9, 3, " ns", 10);
    if (!$value$plusargs("expect_fail=%d", expect_fail)) expect_fail = 0;
    if (!$value$plusargs("expect_macro=%d", expect_macro)) expect_macro = 0;
    if (!$value$plusargs("expect_addr=%d", expect_addr)) expect_addr = 0;

    // core, APB and TAP out of reset, test_mode = 0, clk at speed
    #400;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (100) @(posedge clk);

    // start request
    u_tap.reset_to_idle();
    u_tap.load_ir(IR_MBIST_START, captured);
    if (captured !== 4'b0001) fail($sformatf("IR capture %b", captured));
    u_tap.scan_dr(1, 64'd1, shifted);
    start_cycle = core_cycles;

    // poll the status until done
    u_tap.load_ir(IR_MBIST_STATUS, captured);
    status = '0;
    polls = 0;
    while (status[0] !== 1'b1 && core_cycles - start_cycle < 4 * DONE_LIMIT) begin
      u_tap.scan_dr(32, 64'd0, shifted);
      status = shifted[31:0];
      polls++;
      if ($isunknown(status)) fail($sformatf("status %h holds unknown bits", status));
      if (status[2] === 1'b1) fail("start refused");
    end
    $display("MBIST status %h after %0d polls, done seen %0d clk cycles after the start request",
             status, polls, core_cycles - start_cycle);

    if (status[0] !== 1'b1) begin
      fail("done never rose");
    end else begin
      if (core_cycles - start_cycle > DONE_LIMIT + 2000) begin
        fail($sformatf("done seen only %0d cycles after the start", core_cycles - start_cycle));
      end
      if (status[31:17] !== '0 || status[3] !== 1'b0 || status[2] !== 1'b0) begin
        fail($sformatf("status %h: running, refused or bits [31:17] set with done", status));
      end
      if (expect_fail == 0) begin
        if (status[1] !== 1'b1) begin
          fail($sformatf("no pass: macro %0d address %0d", status[8:4], status[16:9]));
        end
      end else begin
        if (status[1] !== 1'b0) fail("pass with a planted fault");
        if (int'(status[8:4]) != expect_macro || int'(status[16:9]) != expect_addr) begin
          fail($sformatf("reported macro %0d address %0d, planted macro %0d address %0d",
                         status[8:4], status[16:9], expect_macro, expect_addr));
        end
      end
    end

    // descriptors stay locked out until the next core reset
    if (desc_ready !== 1'b0) fail($sformatf("desc_ready = %b after an MBIST run", desc_ready));

    $display("MBIST %s: done %b pass %b macro %0d address %0d", errors == 0 ? "PASS" : "FAIL",
             status[0], status[1], status[8:4], status[16:9]);
    $finish;
  end

endmodule
