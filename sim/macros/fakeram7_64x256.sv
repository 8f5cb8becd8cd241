// Behavioural model of the kit macro fakeram7_64x256 for simulation
module fakeram7_64x256 #(
  // A stuck-at-1 fault on bit FAULT_BIT of word FAULT_ADDR; FAULT_ADDR = -1 leaves the model fault free
  parameter int FAULT_ADDR = -1,
  parameter int FAULT_BIT = 0
) (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];
  logic [255:0] fault_mask;
  int           macro_number;

  initial macro_number = ecr_macro_faults_pkg::macro_number($sformatf("%m"));

  always_comb begin
    fault_mask = '0;
    if (FAULT_ADDR >= 0 && int'(addr_in) == FAULT_ADDR) begin
      fault_mask[FAULT_BIT] = 1'b1;
    end
    if (ecr_macro_faults_pkg::planted(macro_number, int'(addr_in))) begin
      fault_mask = fault_mask | (256'(1) << ecr_macro_faults_pkg::fault_bit);
    end
  end

  // read returns the old word when the same address is written
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | fault_mask;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
