// Unknown values on the control outputs of ecr_top after reset, all clocks running, no traffic
`timescale 1ns/1ps
module tb_xcheck;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic scan_clk = 1'b0;

  always #0.357 clk = ~clk;
  always #2.5 pclk = ~pclk;
  always #10 tck = ~tck;
  always #2.5 scan_clk = ~scan_clk;

  // idle stimulus
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          trst_n = 1'b0;
  logic          desc_valid = 1'b0;
  logic [127:0]  desc_data = '0;
  logic          sreq_ready = 1'b1;
  logic          scpl_valid = 1'b0;
  logic [63:0]   scpl_data = '0;
  logic          sdat_valid = 1'b0;
  logic [1023:0] sdat_data = '0;
  logic [31:0]   sdat_tag = '0;
  logic          sdat_beat = 1'b0;
  logic [31:0]   sdat_crc = '0;
  logic          rdat_ready = 1'b1;
  logic [11:0]   paddr = '0;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [31:0]   pwdata = '0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [39:0]   scan_in = '0;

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
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .sreq_valid(sreq_valid),
    .sreq_ready(sreq_ready),
    .sreq_data(sreq_data),
    .scpl_valid(scpl_valid),
    .scpl_data(scpl_data),
    .sdat_valid(sdat_valid),
    .sdat_ready(sdat_ready),
    .sdat_data(sdat_data),
    .sdat_tag(sdat_tag),
    .sdat_beat(sdat_beat),
    .sdat_crc(sdat_crc),
    .rdat_valid(rdat_valid),
    .rdat_ready(rdat_ready),
    .rdat_data(rdat_data),
    .rdat_info(rdat_info),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tap_driver u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // output monitor
  bit checking = 1'b0;
  int checks = 0;
  int errors = 0;
  int errors_of [string];

  // the first three errors of each output are printed, the rest only counted
  task automatic fail(input string what);
    string key;
    key = what.substr(0, what.len() - 1);
    for (int i = 0; i < what.len(); i++) begin
      if (what[i] == " ") begin
        key = what.substr(0, i - 1);
        break;
      end
    end
    errors++;
    if (!errors_of.exists(key)) errors_of[key] = 0;
    errors_of[key]++;
    if (errors_of[key] <= 3) begin
      $error("%0t: %s", $realtime, what);
    end
  endtask

  task automatic check_outputs();
    checks++;
    if ($isunknown(desc_ready)) fail($sformatf("desc_ready = %b", desc_ready));
    if ($isunknown(sreq_valid)) fail($sformatf("sreq_valid = %b", sreq_valid));
    if ($isunknown(sdat_ready)) fail($sformatf("sdat_ready = %b", sdat_ready));
    if ($isunknown(rdat_valid)) fail($sformatf("rdat_valid = %b", rdat_valid));
    if ($isunknown(pready)) fail($sformatf("pready = %b", pready));
    if ($isunknown(pslverr)) fail($sformatf("pslverr = %b", pslverr));
    if ($isunknown(tdo)) fail($sformatf("tdo = %b", tdo));
    if ($isunknown(scan_out)) fail($sformatf("scan_out = %h", scan_out));
    if (sreq_valid === 1'b1 && $isunknown(sreq_data)) fail("sreq_data unknown with sreq_valid");
    if (rdat_valid === 1'b1 && $isunknown({rdat_info, rdat_data})) fail("rdat_data or rdat_info unknown with rdat_valid");

    // no traffic is offered, so nothing may leave
    if (sreq_valid === 1'b1) fail("sreq_valid high without a descriptor");
    if (rdat_valid === 1'b1) fail("rdat_valid high without a descriptor");
  endtask

  always @(negedge clk) begin
    if (checking) check_outputs();
  end

  always @(negedge pclk) begin
    if (checking) check_outputs();
  end

  // APB read; prdata must be known when the access completes
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    #1;
    paddr = address;
    psel = 1'b1;
    pwrite = 1'b0;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge pclk);
      if (pready !== 1'b0) break;
    end
    if (pready !== 1'b1) fail($sformatf("APB read of 0x%03h: pready = %b", address, pready));
    if ($isunknown(prdata)) fail($sformatf("APB read of 0x%03h: prdata = %h", address, prdata));
    data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  int core_cycles = 0;
  always @(posedge clk) core_cycles++;

  initial begin
    logic [31:0] data;
    logic        error;
    logic [3:0]  captured;
    logic [63:0] idcode;
    int          quiet_end;

    $timeformat(-9, 3, " ns", 10);

    // resets act with every clock running
    #300;
    checking = 1'b1;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;

    // idle through the quiet time
    quiet_end = core_cycles + 2400;
    while (core_cycles < quiet_end && desc_ready !== 1'b1) begin
      @(posedge clk);
    end
    if (desc_ready !== 1'b1) fail($sformatf("desc_ready = %b after the quiet time", desc_ready));

    // APB and TAP outputs in use
    apb_read(12'h000, data, error);
    if (data !== 32'hEC70_0100 || error !== 1'b0) fail($sformatf("ID reads %h, pslverr %b", data, error));
    apb_read(12'h004, data, error);
    if (error !== 1'b0) fail($sformatf("STATUS read gives pslverr %b", error));
    u_tap.reset_to_idle();
    u_tap.load_ir(4'b0001, captured);
    if (captured !== 4'b0001) fail($sformatf("IR capture %b", captured));
    u_tap.scan_dr(32, 64'd0, idcode);
    if (idcode[31:0] !== 32'h1EC7_0001) fail($sformatf("IDCODE %h", idcode[31:0]));
    if (u_tap.unknown_tdo != 0) fail($sformatf("%0d unknown tdo bits shifted out", u_tap.unknown_tdo));

    repeat (200) @(posedge clk);
    checking = 1'b0;
    foreach (errors_of[key]) begin
      $display("  %0d errors on %s", errors_of[key], key);
    end
    $display("XCHECK %s: %0d checks, %0d errors", errors == 0 ? "PASS" : "FAIL", checks, errors);
    if (errors != 0) begin
      $error("unknown or wrong outputs after reset");
    end
    $finish;
  end

endmodule
