// Wrapper of the 128x64 two-port register file with the MBIST multiplexer and test observation
module ecr_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        mbist_enable,
  input  logic        mbist_write,
  input  logic [6:0]  mbist_address,
  input  logic [63:0] mbist_write_data,
  output logic [63:0] mbist_read_data
);

  logic        macro_wen;
  logic        macro_ren;
  logic [6:0]  macro_waddr;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;
  logic [63:0] bypass_q;

  // access select
  assign macro_waddr = mbist_enable ? mbist_address : waddr;
  assign macro_raddr = mbist_enable ? mbist_address : raddr;
  assign macro_wdata = mbist_enable ? mbist_write_data : wdata;
  assign macro_wmask = mbist_enable ? {64{1'b1}} : wmask;

  // Both ports stay off during scan shift, so the random states of shift never write the macro.
  assign macro_wen = (mbist_enable ? mbist_write : wen) & ~scan_en;
  assign macro_ren = (mbist_enable ? ~mbist_write : ren) & ~scan_en;

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .wen_in(macro_wen),
    .ren_in(macro_ren),
    .waddr_in(macro_waddr),
    .raddr_in(macro_raddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask),
    .rdata_out(macro_rdata)
  );

  assign mbist_read_data = macro_rdata;

  // Test observation. In test mode the logic reads the write data of the previous cycle from
  // bypass_q. The mask and the control pins are folded in, so every macro input is observed.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      bypass_q <= macro_wdata ^ macro_wmask ^ {48'd0, macro_wen, macro_ren, macro_waddr, macro_raddr};
    end
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
