// IEEE 1149.1 test access port with IDCODE, BYPASS and the two MBIST instructions.
// The controller, the instruction register and the data registers run on the rising edge of tck and tdo
// changes on the falling edge. MBIST_START raises a start request towards the core clock domain on
// Update-DR, and MBIST_STATUS captures a copy of the controller's status that is refreshed continuously
// through a second handshake, so a reset of the TAP loses nothing that cannot be read again. trst_n
// resets the TAP at once, without tck, and the TAP takes tms from the third rising tck edge after it rises.
module ecr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,

  // MBIST controller, core clock domain
  output logic        mbist_start_request,
  output logic        mbist_start_refuse,
  input  logic        mbist_start_ack,
  input  logic        mbist_status_request,
  input  logic [16:0] mbist_status_data,
  output logic        mbist_status_ack
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic        tap_rst_n;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        long_dr;
  logic        test_mode_sync;
  logic        start_ack_sync;
  logic        status_request_sync;
  logic [16:0] status;
  logic        refused_in_test_mode;

  // trst_n clears every register that reaches tdo or the core at once, as IEEE 1149.1 asks, because a
  // board without a tester may hold trst_n low with tck stopped. The TAP is not scanned, so these
  // flops may have an asynchronous reset, and the synchronizer needs no test bypass.
  ecr_reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_reset_sync (
    .clk(tck),
    .rst_n(trst_n),
    .test_mode(1'b0),
    .rst_sync_n(tap_rst_n)
  );

  ecr_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(tck),
    .rst_n(1'b1),
    .hold(1'b0),
    .d({test_mode, mbist_start_ack, mbist_status_request}),
    .q({test_mode_sync, start_ack_sync, status_request_sync})
  );

  // controller
  always_comb begin
    next_state = state;
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    case (state)
      TEST_LOGIC_RESET, CAPTURE_IR: ir_shift <= 4'b0001;
      SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
      default: ;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers share one shift register; BYPASS and MBIST_START use its bit 0 only
  assign long_dr = instruction == IR_IDCODE || instruction == IR_MBIST_STATUS;

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= ecr_pkg::IDCODE;
        IR_MBIST_STATUS: dr_shift <= {15'd0, status[16:3], status[2] | refused_in_test_mode, status[1:0]};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      if (long_dr) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // MBIST start request, four-phase towards the core clock. A request made in test mode goes to
  // the core marked for refusal, so that the core records the refusal in its status, which a core
  // reset clears and a TAP reset keeps; the mark is set a tck cycle before the request rises. Until
  // the core's status shows it, the TAP shows the refusal from its own flag.
  logic start_update;
  logic start_launch;

  assign start_update = (state == UPDATE_DR) && (instruction == IR_MBIST_START) && dr_shift[0];

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      mbist_start_request <= 1'b0;
      mbist_start_refuse <= 1'b0;
      start_launch <= 1'b0;
    end else begin
      start_launch <= 1'b0;
      if (mbist_start_request && start_ack_sync) begin
        mbist_start_request <= 1'b0;
      end else if (start_launch) begin
        mbist_start_request <= 1'b1;
      end else if (start_update && !mbist_start_request && !start_ack_sync) begin
        mbist_start_refuse <= test_mode_sync;
        start_launch <= 1'b1;
      end
    end
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      refused_in_test_mode <= 1'b0;
    end else begin
      if (start_update && !mbist_start_request && !start_ack_sync && !start_launch) begin
        refused_in_test_mode <= test_mode_sync;
      end else if (status_request_sync && !mbist_status_ack && mbist_status_data[2] && !mbist_start_request
                   && !start_launch) begin
        refused_in_test_mode <= 1'b0;
      end
    end
  end

  // MBIST status copy, four-phase from the core clock
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      mbist_status_ack <= 1'b0;
    end else if (status_request_sync && !mbist_status_ack) begin
      mbist_status_ack <= 1'b1;
    end else if (!status_request_sync) begin
      mbist_status_ack <= 1'b0;
    end
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      status <= '0;
    end else if (status_request_sync && !mbist_status_ack) begin
      status <= mbist_status_data;
    end
  end

endmodule
