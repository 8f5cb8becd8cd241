// MBIST collar: March C- on the engine's four macros in parallel (three landing banks, then the
// output buffer), with all-zero and all-one words. Commands are registered; each read is
// compared in the cycle its data leaves the macro and the first failure is kept with the macro
// number (lowest failing macro of that read) and address.
module ecr_engine_mbist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic [1:0]   mbist_fail_macro,
  output logic [5:0]   mbist_fail_addr,

  output logic         test_sel,
  output logic         test_ce,
  output logic         test_we,
  output logic [5:0]   test_addr,
  output logic [255:0] test_wdata,
  input  logic [3:0][255:0] test_rdata
);

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running_q;
  logic [2:0] element_q;
  logic [5:0] addr_q;
  logic       phase_q;
  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       op_read;
  logic       op_end;
  logic       element_end;

  assign has_read = element_q != 3'd0;
  assign has_write = element_q != LAST_ELEMENT;
  assign read_value = (element_q == 3'd2) | (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign op_read = has_read & ~phase_q;
  assign op_end = ~has_write | phase_q | ~has_read;
  assign element_end = op_end & (descending ? addr_q == 6'd0 : addr_q == 6'd63);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      addr_q <= 6'd0;
      phase_q <= 1'b0;
    end else if (mbist_start) begin
      running_q <= 1'b1;
      element_q <= 3'd0;
      addr_q <= 6'd0;
      phase_q <= 1'b0;
    end else if (running_q) begin
      if (!op_end) begin
        phase_q <= 1'b1;
      end else begin
        phase_q <= 1'b0;
        if (element_end) begin
          if (element_q == LAST_ELEMENT) begin
            running_q <= 1'b0;
          end else begin
            element_q <= element_q + 3'd1;
            addr_q <= (element_q == 3'd2 || element_q == 3'd3) ? 6'd63 : 6'd0;
          end
        end else if (descending) begin
          addr_q <= addr_q - 6'd1;
        end else begin
          addr_q <= addr_q + 6'd1;
        end
      end
    end
  end

  // registered commands
  logic       sel_q;
  logic       ce_q;
  logic       we_q;
  logic [5:0] cmd_addr_q;
  logic       data_q;
  logic       expect_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      sel_q <= running_q & ~mbist_start;
      ce_q <= running_q & ~mbist_start;
      we_q <= running_q & ~mbist_start & ~op_read;
    end
  end

  always_ff @(posedge clk) begin
    cmd_addr_q <= addr_q;
    data_q <= write_value;
    expect_q <= read_value;
  end

  assign test_sel = sel_q;
  assign test_ce = ce_q;
  assign test_we = we_q;
  assign test_addr = cmd_addr_q;
  assign test_wdata = {256{data_q}};

  // compare
  logic       check_q;
  logic       check_expect_q;
  logic [5:0] check_addr_q;
  logic       compare_q;
  logic [3:0] mismatch_q;
  logic [5:0] compare_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      check_q <= sel_q & ce_q & ~we_q;
      compare_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    check_expect_q <= expect_q;
    check_addr_q <= cmd_addr_q;
    compare_addr_q <= check_addr_q;
    for (int m = 0; m < 4; m++) begin
      mismatch_q[m] <= |(test_rdata[m] ^ {256{check_expect_q}});
    end
  end

  // result
  logic       done_q;
  logic       fail_q;
  logic [1:0] fail_macro_q;
  logic [5:0] fail_addr_q;
  logic       finishing;

  assign finishing = ~running_q & ~sel_q & ~check_q & compare_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
      fail_macro_q <= 2'd0;
      fail_addr_q <= 6'd0;
    end else if (mbist_start) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
      fail_macro_q <= 2'd0;
      fail_addr_q <= 6'd0;
    end else begin
      if (compare_q && |mismatch_q && !fail_q) begin
        fail_q <= 1'b1;
        fail_macro_q <= mismatch_q[0] ? 2'd0 : mismatch_q[1] ? 2'd1 : mismatch_q[2] ? 2'd2 : 2'd3;
        fail_addr_q <= compare_addr_q;
      end
      if (finishing) begin
        done_q <= 1'b1;
      end
    end
  end

  assign mbist_done = done_q;
  assign mbist_fail = fail_q;
  assign mbist_fail_macro = fail_macro_q;
  assign mbist_fail_addr = fail_addr_q;

endmodule
