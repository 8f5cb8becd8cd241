// TAP master for the structural tests; tms and tdi change on the falling edge of tck, tdo is read on the rising edge
module tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  int unknown_tdo;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    unknown_tdo = 0;
  end

  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_to_idle();
    repeat (6) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back; bit 0 goes first
  task automatic scan(input logic instruction, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    data_out = '0;
    step(1'b1, 1'b0);
    if (instruction) begin
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == length - 1);
      @(posedge tck);
      data_out[i] = tdo;
      if ($isunknown(tdo)) begin
        unknown_tdo++;
      end
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic load_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    scan(1'b1, 4, 64'(instruction), out);
    captured = out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

endmodule
