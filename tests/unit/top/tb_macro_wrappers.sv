// Unit testbench of the matrix and context macro wrappers and their models
module tb_macro_wrappers (
  output bit finished,
  output int errors
);

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // 256x128 wrapper
  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [7:0]   ram_addr = '0;
  logic [127:0] ram_wdata = '0;
  logic [127:0] ram_rdata;
  logic         ram_mbist_enable = 1'b0;
  logic         ram_mbist_write = 1'b0;
  logic [7:0]   ram_mbist_address = '0;
  logic [127:0] ram_mbist_write_data = '0;
  logic [127:0] ram_mbist_read_data;

  // 128x64 wrapper
  logic        rf_wen = 1'b0;
  logic [6:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf_wmask = '0;
  logic        rf_ren = 1'b0;
  logic [6:0]  rf_raddr = '0;
  logic [63:0] rf_rdata;
  logic        rf_mbist_enable = 1'b0;
  logic        rf_mbist_write = 1'b0;
  logic [6:0]  rf_mbist_address = '0;
  logic [63:0] rf_mbist_write_data = '0;
  logic [63:0] rf_mbist_read_data;

  // planted fault in a second model
  logic         faulty_ce = 1'b0;
  logic         faulty_we = 1'b0;
  logic [7:0]   faulty_addr = '0;
  logic [127:0] faulty_rdata;

  bit break_model = 1'b0;

  ecr_sram_256x128 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .mbist_enable(ram_mbist_enable),
    .mbist_write(ram_mbist_write),
    .mbist_address(ram_mbist_address),
    .mbist_write_data(ram_mbist_write_data),
    .mbist_read_data(ram_mbist_read_data)
  );

  ecr_regfile_128x64 u_regfile (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .wen(rf_wen),
    .waddr(rf_waddr),
    .wdata(rf_wdata),
    .wmask(rf_wmask),
    .ren(rf_ren),
    .raddr(rf_raddr),
    .rdata(rf_rdata),
    .mbist_enable(rf_mbist_enable),
    .mbist_write(rf_mbist_write),
    .mbist_address(rf_mbist_address),
    .mbist_write_data(rf_mbist_write_data),
    .mbist_read_data(rf_mbist_read_data)
  );

  fakeram_256x128 #(
    .FAULT_ADDR(37),
    .FAULT_BIT(90)
  ) u_faulty (
    .clk(clk),
    .ce_in(faulty_ce),
    .we_in(faulty_we),
    .addr_in(faulty_addr),
    .wd_in('0),
    .rd_out(faulty_rdata)
  );

  always #0.357 clk = ~clk;

  function automatic void expect_equal(input logic [127:0] got, input logic [127:0] want,
                                       input string what);
    if (break_model) begin
      want[0] = ~want[0];
    end
    if (got !== want) begin
      $error("macro wrappers: %s: %h, expected %h", what, got, want);
      errors++;
    end
  endfunction

  initial begin
    logic [127:0] word_a;
    logic [127:0] word_b;
    logic [63:0]  old_word;

    break_model = $test$plusargs("break_wrappers");
    word_a = {$urandom(), $urandom(), $urandom(), $urandom()};
    word_b = {$urandom(), $urandom(), $urandom(), $urandom()};
    @(negedge clk);

    // write, then read with one cycle of latency
    ram_ce = 1'b1;
    ram_we = 1'b1;
    ram_addr = 8'd200;
    ram_wdata = word_a;
    @(negedge clk);
    ram_we = 1'b0;
    @(negedge clk);
    expect_equal(ram_rdata, word_a, "256x128 read");

    // a write returns the old word
    ram_we = 1'b1;
    ram_wdata = word_b;
    @(negedge clk);
    expect_equal(ram_rdata, word_a, "256x128 read during a write");
    ram_we = 1'b0;
    @(negedge clk);
    expect_equal(ram_rdata, word_b, "256x128 read after a write");

    // scan shift keeps the macro off
    scan_en = 1'b1;
    ram_we = 1'b1;
    ram_wdata = word_a;
    @(negedge clk);
    scan_en = 1'b0;
    ram_we = 1'b0;
    @(negedge clk);
    expect_equal(ram_rdata, word_b, "256x128 written during scan shift");
    ram_ce = 1'b0;

    // MBIST owns the port
    ram_mbist_enable = 1'b1;
    ram_mbist_write = 1'b1;
    ram_mbist_address = 8'd200;
    ram_mbist_write_data = word_a;
    @(negedge clk);
    ram_mbist_write = 1'b0;
    @(negedge clk);
    expect_equal(ram_mbist_read_data, word_a, "256x128 MBIST read");
    ram_mbist_enable = 1'b0;

    // test mode: the logic sees the previous write data with the controls folded in
    test_mode = 1'b1;
    ram_ce = 1'b1;
    ram_we = 1'b1;
    ram_addr = 8'h5A;
    ram_wdata = word_b;
    @(negedge clk);
    expect_equal(ram_rdata, word_b ^ {118'd0, 1'b1, 1'b1, 8'h5A}, "256x128 test bypass");
    test_mode = 1'b0;
    ram_ce = 1'b0;
    ram_we = 1'b0;

    // register file: masked write, read of the word being written, MBIST
    rf_wen = 1'b1;
    rf_waddr = 7'd77;
    rf_wdata = word_a[63:0];
    rf_wmask = '1;
    @(negedge clk);
    rf_wdata = word_b[63:0];
    rf_wmask = 64'h0000_FFFF_0000_FFFF;
    rf_ren = 1'b1;
    rf_raddr = 7'd77;
    @(negedge clk);
    rf_wen = 1'b0;
    expect_equal({64'd0, rf_rdata}, {64'd0, word_a[63:0]}, "128x64 read during a write");
    old_word = word_a[63:0];
    @(negedge clk);
    expect_equal({64'd0, rf_rdata}, {64'd0, (old_word & ~rf_wmask) | (word_b[63:0] & rf_wmask)},
                 "128x64 masked write");
    rf_ren = 1'b0;
    rf_mbist_enable = 1'b1;
    rf_mbist_write = 1'b1;
    rf_mbist_address = 7'd3;
    rf_mbist_write_data = word_b[127:64];
    @(negedge clk);
    rf_mbist_write = 1'b0;
    @(negedge clk);
    expect_equal({64'd0, rf_mbist_read_data}, {64'd0, word_b[127:64]}, "128x64 MBIST read");
    rf_mbist_enable = 1'b0;
    test_mode = 1'b1;
    rf_wen = 1'b1;
    rf_waddr = 7'd5;
    rf_raddr = 7'd6;
    rf_wdata = word_a[127:64];
    rf_wmask = 64'hFF;
    @(negedge clk);
    expect_equal({64'd0, rf_rdata},
                 {64'd0, word_a[127:64] ^ 64'hFF ^ {48'd0, 1'b1, 1'b0, 7'd5, 7'd6}}, "128x64 test bypass");
    test_mode = 1'b0;
    rf_wen = 1'b0;

    // planted stuck-at-1 bit
    faulty_ce = 1'b1;
    faulty_we = 1'b1;
    faulty_addr = 8'd37;
    @(negedge clk);
    faulty_we = 1'b0;
    @(negedge clk);
    expect_equal(faulty_rdata, 128'd1 << 90, "planted fault");
    faulty_addr = 8'd36;
    faulty_we = 1'b1;
    @(negedge clk);
    faulty_we = 1'b0;
    @(negedge clk);
    expect_equal(faulty_rdata, '0, "word beside the planted fault");

    $display("macro wrappers: %0d errors", errors);
    finished = 1'b1;
  end

endmodule
