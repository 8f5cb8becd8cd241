// TAP and MBIST controller: IDCODE, BYPASS, refused starts and March C- over stub macros and engines
module stub_macro #(
  parameter int WIDTH = 128,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        write_data,
  output logic [WIDTH-1:0]        read_data,
  input  logic                    fault_enable,
  input  int                      fault_address,
  input  int                      fault_bit,
  input  logic                    fault_value
);

  logic [WIDTH-1:0] memory [2**ADDRESS_BITS];
  int reads = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (enable && write) begin
      memory[address] <= write_data;
      writes++;
    end else if (enable) begin
      read_data <= memory[address];
      if (fault_enable && int'(address) == fault_address) begin
        read_data[fault_bit] <= fault_value;
      end
      reads++;
    end
  end

endmodule

module stub_engine (
  input  logic       clk,
  input  logic       start,
  output logic       done,
  output logic       fail,
  input  logic       fail_enable,
  input  logic [1:0] fail_macro_in,
  input  logic [5:0] fail_addr_in,
  output logic [1:0] fail_macro,
  output logic [5:0] fail_addr
);

  int count = 0;

  initial begin
    done = 1'b0;
    fail = 1'b0;
    fail_macro = '0;
    fail_addr = '0;
  end

  always @(posedge clk) begin
    if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
      count <= 400;
    end else if (count == 1) begin
      done <= 1'b1;
      fail <= fail_enable;
      fail_macro <= fail_enable ? fail_macro_in : 2'd0;
      fail_addr <= fail_enable ? fail_addr_in : 6'd0;
      count <= 0;
    end else if (count > 1) begin
      count <= count - 1;
    end
  end

endmodule

module tb_tap_mbist;

  localparam int TCK_HALF = 10000;
  localparam int CLK_HALF = 357;

  logic tck = 1'b0;
  logic clk = 1'b0;
  logic trst_n = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic slots_busy = 1'b0;
  logic core_rst_n;
  logic mbist_lock;

  logic        start_request;
  logic        start_ack;
  logic        status_request;
  logic [16:0] status_data;
  logic        status_ack;

  logic [3:0]   engine_start;
  logic [3:0]   engine_done;
  logic [3:0]   engine_fail;
  logic [7:0]   engine_fail_macro;
  logic [23:0]  engine_fail_addr;
  logic [3:0]   engine_fail_enable = '0;
  logic [1:0]   engine_fail_macro_in = '0;
  logic [5:0]   engine_fail_addr_in = '0;

  logic [2:0]   sram_enable;
  logic [2:0]   sram_write;
  logic [23:0]  sram_address;
  logic [383:0] sram_write_data;
  logic [383:0] sram_read_data;
  logic [1:0]   regfile_enable;
  logic [1:0]   regfile_write;
  logic [13:0]  regfile_address;
  logic [127:0] regfile_write_data;
  logic [127:0] regfile_read_data;

  logic [4:0] fault_enable = '0;
  int         fault_address = 0;
  int         fault_bit = 0;
  logic       fault_value = 1'b0;

  int errors = 0;
  bit finished = 1'b0;
  time last_tck_fall = 0;

  bit tck_stopped = 1'b0;
  time last_trst_fall = 0;

  always #(TCK_HALF) tck = ~tck & ~tck_stopped;
  always #(CLK_HALF) clk = ~clk;

  ecr_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst_sync_n(core_rst_n)
  );

  logic start_refuse;

  ecr_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .mbist_start_request(start_request),
    .mbist_start_refuse(start_refuse),
    .mbist_start_ack(start_ack),
    .mbist_status_request(status_request),
    .mbist_status_data(status_data),
    .mbist_status_ack(status_ack)
  );

  ecr_mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .capture_hold(1'b0),
    .test_mode(test_mode),
    .slots_busy(slots_busy),
    .mbist_lock(mbist_lock),
    .tap_start_request(start_request),
    .tap_start_refuse(start_refuse),
    .tap_start_ack(start_ack),
    .tap_status_request(status_request),
    .tap_status_data(status_data),
    .tap_status_ack(status_ack),
    .engine_mbist_start(engine_start),
    .engine_mbist_done(engine_done),
    .engine_mbist_fail(engine_fail),
    .engine_mbist_fail_macro(engine_fail_macro),
    .engine_mbist_fail_addr(engine_fail_addr),
    .sram_mbist_enable(sram_enable),
    .sram_mbist_write(sram_write),
    .sram_mbist_address(sram_address),
    .sram_mbist_write_data(sram_write_data),
    .sram_mbist_read_data(sram_read_data),
    .regfile_mbist_enable(regfile_enable),
    .regfile_mbist_write(regfile_write),
    .regfile_mbist_address(regfile_address),
    .regfile_mbist_write_data(regfile_write_data),
    .regfile_mbist_read_data(regfile_read_data)
  );

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    stub_engine u_engine (
      .clk(clk),
      .start(engine_start[engine]),
      .done(engine_done[engine]),
      .fail(engine_fail[engine]),
      .fail_enable(engine_fail_enable[engine]),
      .fail_macro_in(engine_fail_macro_in),
      .fail_addr_in(engine_fail_addr_in),
      .fail_macro(engine_fail_macro[2*engine +: 2]),
      .fail_addr(engine_fail_addr[6*engine +: 6])
    );
  end

  for (genvar macro = 0; macro < 3; macro++) begin : g_sram
    stub_macro #(
      .WIDTH(128),
      .ADDRESS_BITS(8)
    ) u_sram (
      .clk(clk),
      .enable(sram_enable[macro]),
      .write(sram_write[macro]),
      .address(sram_address[8*macro +: 8]),
      .write_data(sram_write_data[128*macro +: 128]),
      .read_data(sram_read_data[128*macro +: 128]),
      .fault_enable(fault_enable[macro]),
      .fault_address(fault_address),
      .fault_bit(fault_bit),
      .fault_value(fault_value)
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_regfile
    stub_macro #(
      .WIDTH(64),
      .ADDRESS_BITS(7)
    ) u_regfile (
      .clk(clk),
      .enable(regfile_enable[macro]),
      .write(regfile_write[macro]),
      .address(regfile_address[7*macro +: 7]),
      .write_data(regfile_write_data[64*macro +: 64]),
      .read_data(regfile_read_data[64*macro +: 64]),
      .fault_enable(fault_enable[3+macro]),
      .fault_address(fault_address),
      .fault_bit(fault_bit),
      .fault_value(fault_value)
    );
  end

  // tdo may only change on a falling edge of tck, or as trst_n falls; its first value is free
  logic tdo_before = 1'bx;

  always @(negedge tck) begin
    last_tck_fall = $time;
  end

  always @(negedge trst_n) begin
    last_trst_fall = $time;
  end

  always @(tdo) begin
    if ($time != 0 && tdo_before !== 1'bx && $time != last_tck_fall && $time != last_trst_fall) begin
      $error("tdo changed at %0t, away from a falling tck edge", $time);
      errors++;
    end
    tdo_before = tdo;
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $error("%s: 0x%08h, expected 0x%08h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_scan(input logic ir, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    if (ir) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    data_out = '0;
    for (int position = 0; position < length; position++) begin
      tap_step(position == length - 1, data_in[position], data_out[position]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [31:0] unused;
    tap_scan(1'b1, 4, 32'h9, unused);
    tap_scan(1'b0, 32, 32'h0, status);
  endtask

  task automatic request_start();
    logic [31:0] unused;
    tap_scan(1'b1, 4, 32'h8, unused);
    tap_scan(1'b0, 1, 32'h1, unused);
  endtask

  task automatic run_mbist(output logic [31:0] status);
    int polls;
    request_start();
    polls = 0;
    do begin
      repeat (20) @(posedge tck);
      read_status(status);
      polls++;
    end while (!status[0] && polls < 40);
  endtask

  logic [31:0] scan_out;
  logic [31:0] status;
  int reads_before;
  int polls;
  logic tdo_seen;

  initial begin
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (2) @(posedge tck);

    // IDCODE is selected after reset
    tap_reset();
    tap_scan(1'b0, 32, 32'h0, scan_out);
    check("IDCODE", scan_out, ecr_pkg::IDCODE);

    // instruction capture value, then BYPASS by its code and by an unlisted code
    tap_scan(1'b1, 4, 32'hF, scan_out);
    check("IR capture", scan_out, 32'h1);
    tap_scan(1'b0, 9, 32'h0AD, scan_out);
    check("BYPASS", scan_out, 32'h0AD << 1 & 32'h1FF);
    tap_scan(1'b1, 4, 32'h5, scan_out);
    tap_scan(1'b0, 9, 32'h153, scan_out);
    check("unlisted code as BYPASS", scan_out, 32'h153 << 1 & 32'h1FF);

    // IDCODE again through Test-Logic-Reset by TMS alone
    tap_reset();
    tap_scan(1'b0, 32, 32'h0, scan_out);
    check("IDCODE after TMS reset", scan_out, ecr_pkg::IDCODE);

    // refused while slots are in use
    slots_busy = 1'b1;
    request_start();
    repeat (10) @(posedge tck);
    read_status(status);
    check("status refused by busy slots", status, 32'h4);
    check("lock after refusal", {31'd0, mbist_lock}, 32'd0);
    slots_busy = 1'b0;

    // refused in test mode
    test_mode = 1'b1;
    repeat (3) @(posedge tck);
    reads_before = g_sram[0].u_sram.reads;
    request_start();
    repeat (10) @(posedge tck);
    read_status(status);
    check("status refused in test mode", status, 32'h4);
    check("no march in test mode", g_sram[0].u_sram.reads - reads_before, 0);
    test_mode = 1'b0;
    repeat (3) @(posedge tck);

    // a clean run
    run_mbist(status);
    check("clean run status", status, 32'h3);
    check("lock after a run", {31'd0, mbist_lock}, 32'd1);
    check("march reads of a matrix macro", g_sram[2].u_sram.reads, 256 * 5);
    check("march writes of a matrix macro", g_sram[2].u_sram.writes, 256 * 5);
    check("march reads of a context bank", g_regfile[1].u_regfile.reads, 128 * 5);
    check("march writes of a context bank", g_regfile[1].u_regfile.writes, 128 * 5);

    // a TAP reset keeps the result readable
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    repeat (8) @(posedge tck);
    tap_reset();
    read_status(status);
    check("status after a TAP reset", status, 32'h3);

    // a core reset ends the lock; then a stuck-at-1 in matrix macro 17
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    check("lock after a core reset", {31'd0, mbist_lock}, 32'd0);
    fault_enable = 5'b00010;
    fault_address = 8'h5A;
    fault_bit = 77;
    fault_value = 1'b1;
    run_mbist(status);
    check("matrix macro fault", status, {15'd0, 8'h5A, 5'd17, 4'b0001});

    // stuck-at-0 in context bank 20
    fault_enable = 5'b10000;
    fault_address = 8'h33;
    fault_bit = 40;
    fault_value = 1'b0;
    run_mbist(status);
    check("context bank fault", status, {15'd0, 8'h33, 5'd20, 4'b0001});

    // an engine failure is the lower macro number
    engine_fail_enable = 4'b0100;
    engine_fail_macro_in = 2'd3;
    engine_fail_addr_in = 6'h21;
    run_mbist(status);
    check("engine fault ahead of a top fault", status, {15'd0, 8'h21, 5'd11, 4'b0001});
    engine_fail_enable = '0;
    fault_enable = '0;

    // a request made during a core reset runs when the reset ends
    rst_n = 1'b0;
    request_start();
    repeat (4) @(posedge tck);
    check("no run in core reset", {31'd0, mbist_lock}, 32'd0);
    rst_n = 1'b1;
    polls = 0;
    do begin
      repeat (20) @(posedge tck);
      read_status(status);
      polls++;
    end while (!status[0] && polls < 40);
    check("run after a core reset", status, 32'h3);

    // trst_n with tck stopped: a start request waiting for the core and a 1 on tdo
    rst_n = 1'b0;
    request_start();
    repeat (3) @(posedge tck);
    check("request waiting in core reset", {31'd0, start_request}, 32'd1);
    tap_step(1'b1, 1'b0, tdo_seen);
    tap_step(1'b0, 1'b0, tdo_seen);
    tap_step(1'b0, 1'b0, tdo_seen);
    tap_step(1'b0, 1'b1, tdo_seen);
    @(negedge tck);
    #(TCK_HALF / 2);
    tck_stopped = 1'b1;
    check("tdo in Shift-DR before the reset", {31'd0, tdo}, 32'd1);
    #(TCK_HALF);
    trst_n = 1'b0;
    #(TCK_HALF / 10);
    check("tdo with trst_n low and tck stopped", {31'd0, tdo}, 32'd0);
    check("start request with trst_n low and tck stopped", {31'd0, start_request}, 32'd0);
    check("status acknowledge with trst_n low and tck stopped", {31'd0, status_ack}, 32'd0);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    check("lock after the core reset with trst_n low", {31'd0, mbist_lock}, 32'd0);
    tck_stopped = 1'b0;
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (4) @(posedge tck);
    tap_reset();
    read_status(status);
    check("status after the core reset with trst_n low", status, 32'h0);

    $display("tb_tap_mbist: %0d errors", errors);
    finished = 1'b1;
  end

endmodule
