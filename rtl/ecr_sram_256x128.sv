// Wrapper of the 256x128 single-port macro with the MBIST multiplexer and test observation
module ecr_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         mbist_enable,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_address,
  input  logic [127:0] mbist_write_data,
  output logic [127:0] mbist_read_data
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic [127:0] bypass_q;

  // access select
  assign macro_we = mbist_enable ? mbist_write : we;
  assign macro_addr = mbist_enable ? mbist_address : addr;
  assign macro_wdata = mbist_enable ? mbist_write_data : wdata;

  // The macro must not be written by the random states of scan shift.
  assign macro_ce = (mbist_enable | ce) & ~scan_en;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  assign mbist_read_data = macro_rdata;

  // Test observation. In test mode the logic reads the write data of the previous cycle from
  // bypass_q. The control pins are folded into its low bits, so every macro input is observed.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      bypass_q <= macro_wdata ^ {118'd0, macro_ce, macro_we, macro_addr};
    end
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
