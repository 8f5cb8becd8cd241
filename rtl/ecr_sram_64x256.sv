// Wrapper of the 64x256 single-port macro with the MBIST multiplexer and test observation
module ecr_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic         mbist_sel,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [5:0]   mbist_addr,
  input  logic [255:0] mbist_wdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;
  logic [255:0] bypass_q;

  // access select
  assign macro_we = mbist_sel ? mbist_we : we;
  assign macro_addr = mbist_sel ? mbist_addr : addr;
  assign macro_wdata = mbist_sel ? mbist_wdata : wdata;

  // The macro must not be written by the random states of scan shift.
  assign macro_ce = (mbist_sel ? mbist_ce : ce) & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  // Test observation. In test mode the logic reads the write data of the previous cycle from
  // bypass_q. The control pins are folded into its low byte, so every macro input is observed
  // without a register of its own that synthesis would drop.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      bypass_q <= macro_wdata ^ {248'd0, macro_ce, macro_we, macro_addr};
    end
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
