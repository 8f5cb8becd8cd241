// APB registers: reads, writes, PSLVERR in core reset, the handshake crossing and each reset alone
module tb_apb_regs;

  localparam int PCLK_HALF = 2500;
  localparam int CLK_HALF = 357;

  logic        pclk = 1'b0;
  logic        clk = 1'b0;
  logic        presetn = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_rst_n;
  logic        core_rst_n;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic [15:0] cfg_deadline;
  logic [19:0] cfg_abandon;
  logic [15:0] cfg_quiet;
  logic        quiet_active = 1'b0;
  logic        slots_busy = 1'b0;
  logic        cnt_stale_pulse = 1'b0;
  logic        miss_flag = 1'b0;
  logic [15:0] miss_mask = '0;
  logic        miss_clear;
  logic        mtx_wr_valid;
  logic [7:0]  mtx_wr_index;
  logic        mtx_wr_kind;
  logic [3:0]  mtx_wr_word;
  logic [31:0] mtx_wr_data;
  logic        mtx_wr_ready;

  int  errors = 0;
  bit  finished = 1'b0;
  int  wait_states;
  int  mtx_writes = 0;
  int  miss_clears = 0;
  bit  mtx_stall = 1'b0;
  logic [31:0] read_data;
  logic        read_error;
  logic [44:0] mtx_log [$];

  always #(PCLK_HALF) pclk = ~pclk;
  always #(CLK_HALF) clk = ~clk;

  ecr_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(1'b0),
    .rst_sync_n(apb_rst_n)
  );

  ecr_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst_sync_n(core_rst_n)
  );

  ecr_apb_regs dut (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .capture_hold(1'b0),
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

  // matrix cache stub: takes a write every other cycle unless stalled
  logic ready_phase = 1'b0;

  always @(posedge clk) begin
    ready_phase <= ~ready_phase;
    if (mtx_wr_valid && mtx_wr_ready) begin
      mtx_writes++;
      mtx_log.push_back({mtx_wr_index, mtx_wr_kind, mtx_wr_word, mtx_wr_data});
    end
    if (miss_clear) begin
      miss_clears++;
    end
  end

  assign mtx_wr_ready = ready_phase && !mtx_stall;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $error("%s: 0x%08h, expected 0x%08h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    wait_states = 0;
    @(posedge pclk);
    while (!pready) begin
      wait_states++;
      if (wait_states > 100) begin
        $error("APB access to 0x%03h never completed", address);
        errors++;
        break;
      end
      @(posedge pclk);
    end
    read_data = prdata;
    read_error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic error);
    apb_access(1'b0, address, '0);
    check($sformatf("read 0x%03h data", address), read_data, expected);
    check($sformatf("read 0x%03h PSLVERR", address), {31'd0, read_error}, {31'd0, error});
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error);
    apb_access(1'b1, address, data);
    check($sformatf("write 0x%03h PSLVERR", address), {31'd0, read_error}, {31'd0, error});
  endtask

  int writes_before;
  int index;
  logic [44:0] matrix_entry;

  initial begin
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    // reset values and zero-wait ID
    apb_read(12'h000, 32'hEC70_0100, 1'b0);
    check("ID wait states", wait_states, 0);
    apb_read(12'h010, 32'h0000_0400, 1'b0);
    $display("tb_apb_regs: core register read took %0d wait states", wait_states);
    if (wait_states == 0 || wait_states > 8) begin
      $error("core register read with %0d wait states", wait_states);
      errors++;
    end
    apb_read(12'h014, 32'h0000_4000, 1'b0);
    apb_read(12'h018, 32'h0000_0800, 1'b0);
    apb_read(12'h008, 32'h0000_0000, 1'b0);
    apb_read(12'h01C, 32'h0000_0000, 1'b0);
    apb_read(12'h100, 32'h0000_0000, 1'b0);
    apb_read(12'h004, 32'h0000_0000, 1'b0);

    // configuration writes reach the core domain
    apb_write(12'h010, 32'hABCD_1234, 1'b0);
    apb_write(12'h014, 32'hFFFF_FFFF, 1'b0);
    apb_write(12'h018, 32'h0000_0077, 1'b0);
    check("cfg_deadline", {16'd0, cfg_deadline}, 32'h0000_1234);
    check("cfg_abandon", {12'd0, cfg_abandon}, 32'h000F_FFFF);
    check("cfg_quiet", {16'd0, cfg_quiet}, 32'h0000_0077);
    apb_read(12'h010, 32'h0000_1234, 1'b0);
    apb_read(12'h014, 32'h000F_FFFF, 1'b0);

    // status, miss mask, stale counter, miss clear
    quiet_active = 1'b1;
    slots_busy = 1'b1;
    miss_flag = 1'b1;
    miss_mask = 16'h0C01;
    apb_read(12'h004, 32'h0000_000E, 1'b0);
    apb_read(12'h008, 32'h0000_0C01, 1'b0);
    quiet_active = 1'b0;
    slots_busy = 1'b0;
    repeat (3) begin
      @(posedge clk);
      cnt_stale_pulse <= 1'b1;
      @(posedge clk);
      cnt_stale_pulse <= 1'b0;
    end
    apb_read(12'h01C, 32'h0000_0003, 1'b0);
    apb_write(12'h00C, 32'h0000_0001, 1'b0);
    check("miss_clear pulses", miss_clears, 1);

    // unmapped and write-only
    apb_read(12'h020, 32'h0000_0000, 1'b1);
    check("unmapped wait states", wait_states, 0);
    apb_read(12'h200, 32'h0000_0000, 1'b1);
    apb_write(12'h138, 32'h1, 1'b1);
    apb_read(12'h104, 32'h0000_0000, 1'b0);

    // matrix fill
    apb_write(12'h100, 32'h0000_0105, 1'b0);
    apb_read(12'h100, 32'h0000_0005, 1'b0);
    writes_before = mtx_writes;
    for (index = 0; index < 12; index++) begin
      apb_write(12'h104 + 12'(4 * index), 32'h1000_0000 + 32'(index), 1'b0);
    end
    apb_write(12'h134, 32'h0000_8421, 1'b0);
    check("matrix writes", mtx_writes - writes_before, 13);
    for (index = 0; index < 13 && mtx_log.size() > 0; index++) begin
      matrix_entry = mtx_log.pop_front();
      check($sformatf("matrix write %0d index", index), 32'(matrix_entry[44:37]), 32'h05);
      check($sformatf("matrix write %0d kind", index), 32'(matrix_entry[36]), index == 12 ? 32'd1 : 32'd0);
      check($sformatf("matrix write %0d word", index), 32'(matrix_entry[35:32]), index == 12 ? 32'd0 : 32'(index));
      check($sformatf("matrix write %0d data", index), matrix_entry[31:0], index == 12 ? 32'h0000_8421 : 32'h1000_0000 + 32'(index));
    end

    // core reset alone: PSLVERR on core registers, ID and STATUS still answer
    rst_n = 1'b0;
    repeat (2) @(posedge pclk);
    apb_read(12'h010, 32'h0000_0000, 1'b1);
    apb_write(12'h018, 32'h0000_0099, 1'b1);
    apb_read(12'h004, 32'h0000_0001, 1'b0);
    apb_read(12'h000, 32'hEC70_0100, 1'b0);
    check("cfg_quiet in core reset", {16'd0, cfg_quiet}, 32'h0000_0800);

    // an access in the first cycle after the core reset
    @(posedge clk);
    rst_n = 1'b1;
    apb_read(12'h018, 32'h0000_0800, 1'b0);
    apb_read(12'h010, 32'h0000_0400, 1'b0);

    // a core reset while an access waits completes it with PSLVERR and drops it
    apb_write(12'h100, 32'h0000_0009, 1'b0);
    mtx_stall = 1'b1;
    writes_before = mtx_writes;
    fork
      apb_write(12'h104, 32'hDEAD_BEEF, 1'b1);
      begin
        repeat (30) @(posedge clk);
        rst_n = 1'b0;
        repeat (20) @(posedge clk);
        mtx_stall = 1'b0;
        rst_n = 1'b1;
      end
    join
    repeat (40) @(posedge clk);
    check("matrix writes after a reset in mid-access", mtx_writes - writes_before, 0);

    // a core reset too short for the APB side to see
    mtx_stall = 1'b1;
    fork
      apb_write(12'h104, 32'hDEAD_BEEF, 1'b1);
      begin
        repeat (30) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        // the pulse takes effect at the second edge after it, as one cycle of core reset
        repeat (2) @(negedge clk);
        mtx_stall = 1'b0;
      end
    join
    repeat (40) @(posedge clk);
    check("matrix writes after a short reset", mtx_writes - writes_before, 0);
    apb_read(12'h100, 32'h0000_0000, 1'b0);

    // APB reset alone keeps the core configuration
    apb_write(12'h018, 32'h0000_0055, 1'b0);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    check("cfg_quiet in APB reset", {16'd0, cfg_quiet}, 32'h0000_0055);
    @(negedge pclk);
    presetn = 1'b1;
    apb_read(12'h018, 32'h0000_0055, 1'b0);
    apb_read(12'h000, 32'hEC70_0100, 1'b0);

    // APB reset in the middle of a core access
    mtx_stall = 1'b1;
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= 1'b1;
    paddr <= 12'h104;
    pwdata <= 32'h5555_AAAA;
    @(posedge pclk);
    penable <= 1'b1;
    repeat (2) @(posedge pclk);
    presetn = 1'b0;
    psel <= 1'b0;
    penable <= 1'b0;
    repeat (3) @(posedge pclk);
    mtx_stall = 1'b0;
    presetn = 1'b1;
    apb_write(12'h010, 32'h0000_0321, 1'b0);
    apb_read(12'h010, 32'h0000_0321, 1'b0);

    $display("tb_apb_regs: %0d errors", errors);
    finished = 1'b1;
  end

endmodule
