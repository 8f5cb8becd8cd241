// Scan shift through every listed chain of a stitched ecr_top (SCAN_TOP) or ecr_engine netlist
`timescale 1ns/1ps
module tb_scan;

  `include "chains.svh"

  localparam real PERIOD = 5.0;
  localparam real INPUT_DELAY = 2.0;
  localparam real STROBE_AHEAD = 1.0;
  localparam int CYCLES = 2 * LONGEST + 16;

  logic shift_clock = 1'b0;
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

`ifdef SCAN_TOP
  // the core clock keeps running, tck is stopped
  logic clk = 1'b0;
  always #0.357 clk = ~clk;

  logic presetn = 1'b0;

  ecr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(1'b0),
    .desc_ready(),
    .desc_data(128'd0),
    .sreq_valid(),
    .sreq_ready(1'b1),
    .sreq_data(),
    .scpl_valid(1'b0),
    .scpl_data(64'd0),
    .sdat_valid(1'b0),
    .sdat_ready(),
    .sdat_data(1024'd0),
    .sdat_tag(32'd0),
    .sdat_beat(1'b0),
    .sdat_crc(32'd0),
    .rdat_valid(),
    .rdat_ready(1'b1),
    .rdat_data(),
    .rdat_info(),
    .pclk(1'b0),
    .presetn(presetn),
    .paddr(12'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(),
    .pready(),
    .pslverr(),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .trst_n(1'b0),
    .scan_clk(shift_clock),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire clk = shift_clock;

  ecr_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_valid(1'b0),
    .ing_ready(),
    .ing_data(256'd0),
    .ing_set(1'b0),
    .ing_pos(4'd0),
    .ing_word(3'd0),
    .ing_crc(32'd0),
    .ing_owner(15'd0),
    .job_valid(1'b0),
    .job_ready(),
    .job_op(2'd0),
    .job_set(1'b0),
    .job_rows(4'd0),
    .job_owner(15'd0),
    .job_coef(384'd0),
    .egr_valid(),
    .egr_ready(1'b1),
    .egr_data(),
    .egr_set(),
    .egr_row(),
    .egr_word(),
    .egr_half(),
    .egr_last(),
    .evt_land_valid(),
    .evt_land_set(),
    .evt_land_pos(),
    .evt_land_crc_ok(),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail(),
    .mbist_fail_macro(),
    .mbist_fail_addr()
  );
`endif

  // pattern source, one generator a chain
  bit [31:0] state [PORTS];
  bit        sent [PORTS][];
  int        mismatches [PORTS];
  int        unknowns [PORTS];
  int        first_bad [PORTS];

  function automatic bit next_bit(int port);
    state[port] ^= state[port] << 13;
    state[port] ^= state[port] >> 17;
    state[port] ^= state[port] << 5;
    return state[port][0];
  endfunction

  // b(c) is applied before shift edge c and leaves scan_out just before edge c + LENGTH
  task automatic apply(int cycle);
    for (int port = 0; port < PORTS; port++) begin
      if (USED[port]) begin
        sent[port][cycle] = next_bit(port);
        scan_in[port] = sent[port][cycle];
      end
    end
  endtask

  task automatic strobe(int cycle);
    for (int port = 0; port < PORTS; port++) begin
      if (USED[port] && cycle > LENGTH[port]) begin
        logic expected;
        expected = sent[port][cycle - LENGTH[port]] ^ INVERT[port];
        if ($isunknown(scan_out[port])) begin
          unknowns[port]++;
          if (first_bad[port] == 0) first_bad[port] = cycle;
        end else if (scan_out[port] !== expected) begin
          mismatches[port]++;
          if (first_bad[port] == 0) first_bad[port] = cycle;
        end
      end
    end
  endtask

  initial begin
    int seed;
    int failed;
    string polarity;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int port = 0; port < PORTS; port++) begin
      state[port] = 32'h9E37_79B9 * (port + 1) + seed;
      sent[port] = new[CYCLES + 2];
      mismatches[port] = 0;
      unknowns[port] = 0;
      first_bad[port] = 0;
    end

    // test_mode is set with the shift clock low and the resets asserted; the resets are then held high
    #(PERIOD);
    rst_n = 1'b1;
`ifdef SCAN_TOP
    presetn = 1'b1;
`endif
    @(negedge shift_clock);
    apply(1);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge shift_clock);
      #(INPUT_DELAY);
      apply(cycle + 1);
      #(PERIOD - INPUT_DELAY - STROBE_AHEAD);
      strobe(cycle + 1);
    end

    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!USED[port]) continue;
      if (mismatches[port] == 0 && unknowns[port] == 0) begin
        polarity = INVERT[port] ? "inverted" : "true";
        $display("SHIFT PASS %s scan_in[%0d] -> scan_out[%0d]: length %0d, %s, %0d bits compared",
                 NAME[port], port, port, LENGTH[port], polarity, CYCLES + 1 - LENGTH[port]);
      end else begin
        failed++;
        $display("SHIFT FAIL %s scan_in[%0d] -> scan_out[%0d]: %0d wrong and %0d unknown of %0d bits, first at shift %0d",
                 NAME[port], port, port, mismatches[port], unknowns[port], CYCLES + 1 - LENGTH[port],
                 first_bad[port]);
      end
    end
    if (failed != 0) begin
      $error("%0d chains failed the shift", failed);
    end
    $finish;
  end

endmodule
