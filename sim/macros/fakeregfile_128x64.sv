// Behavioural model of the kit two-port macro fakeregfile_128x64 for simulation
module fakeregfile_128x64 #(
  // A stuck-at-1 fault on bit FAULT_BIT of word FAULT_ADDR; FAULT_ADDR = -1 leaves the model fault free
  parameter int FAULT_ADDR = -1,
  parameter int FAULT_BIT = 0
) (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  logic [63:0] fault_mask;
  int          macro_number;

  initial macro_number = ecr_macro_faults_pkg::macro_number($sformatf("%m"));

  always_comb begin
    fault_mask = '0;
    if (FAULT_ADDR >= 0 && int'(raddr_in) == FAULT_ADDR) begin
      fault_mask[FAULT_BIT] = 1'b1;
    end
    if (ecr_macro_faults_pkg::planted(macro_number, int'(raddr_in))) begin
      fault_mask = fault_mask | (64'(1) << ecr_macro_faults_pkg::fault_bit);
    end
  end

  // bit-masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | fault_mask;
    end
  end

endmodule
