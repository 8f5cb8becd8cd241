// IEEE 1149.1 TAP driver; inputs change on the falling edge, tdo is read on the rising edge
`timescale 1ns / 1ps
module ecr_tb_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1;
    tdi = 0;
  end

  task automatic clock_tms(input bit value);
    @(negedge tck);
    tms = value;
    tdi = 0;
    @(posedge tck);
  endtask

  task automatic drive(input bit tms_value, input bit tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
  endtask

  // to Run-Test/Idle from any state
  task automatic reset_to_idle();
    repeat (6) clock_tms(1);
    clock_tms(0);
  endtask

  // Shift from Run-Test/Idle and back; data[0] goes first
  task automatic shift(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    clock_tms(1);
    if (instruction) clock_tms(1);
    clock_tms(0);
    clock_tms(0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == length - 1);
      @(posedge tck);
      data_out[i] = tdo;
    end
    clock_tms(1);
    clock_tms(0);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    shift(1, 4, 64'(instruction), out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(0, length, data_in, data_out);
  endtask

endmodule
