// IEEE 1149.1 TAP driver; inputs change on the falling edge, tdo is read on the rising edge
`timescale 1ns / 1ps
module ecr_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_e;

  tap_state_e state = TEST_LOGIC_RESET;

  function automatic tap_state_e next_state(tap_state_e current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo is 0 outside the shift states, and from the moment trst_n falls, with or without tck. The TAP
  // takes tms from the third rising edge after trst_n rises.
  int release_edges = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      release_edges <= 0;
    end else begin
      if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        ecr_tb_env_pkg::fail($sformatf("tdo is %b in TAP state %s", tdo, state.name()));
      end
      if (release_edges < 2) begin
        release_edges <= release_edges + 1;
      end else begin
        state <= next_state(state, tms);
      end
    end
  end

  always @(negedge trst_n) begin
    #0.1;
    if (!trst_n && tdo !== 1'b0) ecr_tb_env_pkg::fail("tdo is not 0 once trst_n has fallen");
  end

  always @(posedge tck) begin
    if (!trst_n && tdo !== 1'b0) ecr_tb_env_pkg::fail("tdo is not 0 while trst_n is low");
  end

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

  // Shift with a stop in Pause after the first split bits, and another before Update
  task automatic shift_paused(input bit instruction, input int length, input int split, input logic [63:0] data_in,
                              output logic [63:0] data_out);
    data_out = '0;
    clock_tms(1);
    if (instruction) clock_tms(1);
    clock_tms(0);
    clock_tms(0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == split - 1 || i == length - 1);
      @(posedge tck);
      data_out[i] = tdo;
      if (i == split - 1 && i != length - 1) begin
        clock_tms(0);
        clock_tms(0);
        clock_tms(1);
        clock_tms(0);
      end
    end
    clock_tms(0);
    clock_tms(1);
    clock_tms(1);
    clock_tms(0);
  endtask

  // Capture, then straight through Exit1 to Update with nothing shifted
  task automatic capture_update(input bit instruction);
    clock_tms(1);
    if (instruction) clock_tms(1);
    clock_tms(0);
    clock_tms(1);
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
