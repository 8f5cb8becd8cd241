// MBIST controller of the core clock domain.
// A start request from the TAP is refused in test mode or while any slot is in use. Otherwise it starts the
// four engine collars and runs March C- itself, first on the three matrix macros together and then on the
// two context banks together, and reports done, pass and the lowest-numbered failing macro with its first
// failing address once the engines are done as well. From an accepted start until the next core reset
// mbist_lock holds the descriptor port closed.
module ecr_mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         capture_hold,
  input  logic         test_mode,
  input  logic         slots_busy,
  output logic         mbist_lock,

  // TAP handshakes
  input  logic         tap_start_request,
  // set by the TAP for a request made in test mode, one tck cycle before the request rises
  input  logic         tap_start_refuse,
  output logic         tap_start_ack,
  output logic         tap_status_request,
  output logic [16:0]  tap_status_data,
  input  logic         tap_status_ack,

  // engine collars
  output logic [3:0]   engine_mbist_start,
  input  logic [3:0]   engine_mbist_done,
  input  logic [3:0]   engine_mbist_fail,
  input  logic [7:0]   engine_mbist_fail_macro,
  input  logic [23:0]  engine_mbist_fail_addr,

  // matrix macros 16 to 18
  output logic [2:0]   sram_mbist_enable,
  output logic [2:0]   sram_mbist_write,
  output logic [23:0]  sram_mbist_address,
  output logic [383:0] sram_mbist_write_data,
  input  logic [383:0] sram_mbist_read_data,

  // context banks 19 and 20
  output logic [1:0]   regfile_mbist_enable,
  output logic [1:0]   regfile_mbist_write,
  output logic [13:0]  regfile_mbist_address,
  output logic [127:0] regfile_mbist_write_data,
  input  logic [127:0] regfile_mbist_read_data
);

  localparam int SRAMS = 3;
  localparam int REGFILES = 2;
  localparam int MACROS = SRAMS + REGFILES;
  localparam int SRAM_GROUPS = 8;
  localparam int REGFILE_GROUPS = 4;
  localparam logic [4:0] FIRST_TOP_MACRO = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    MARCH_SRAM,
    MARCH_REGFILE,
    DRAIN,
    WAIT_ENGINES
  } state_t;

  state_t       state;
  logic         start_sync;
  logic         start_event;
  logic         start_accept;
  logic         status_ack_sync;

  // status fields
  logic         done;
  logic         pass;
  logic         refused;
  logic         running;
  logic [4:0]   fail_macro;
  logic [7:0]   fail_addr;

  // march sequencer
  logic [2:0]   element;
  logic         second_op;
  logic [7:0]   address;
  logic [7:0]   last_address;
  logic         element_down;
  logic         element_end;
  logic         op_write;
  logic         op_value;
  logic [2:0]   next_element;
  logic [7:0]   next_address;
  logic         march_end;
  logic [3:0]   drain_count;

  // access registers towards the wrappers
  logic         access_sram;
  logic         access_regfile;
  logic         access_write;
  logic         access_value;
  logic [7:0]   access_address;

  // compare pipeline
  logic         compare_sram;
  logic         compare_regfile;
  logic         compare_value;
  logic [7:0]   compare_address;
  logic [SRAMS*SRAM_GROUPS-1:0]       sram_group_fail;
  logic [REGFILES*REGFILE_GROUPS-1:0] regfile_group_fail;
  logic         check_sram;
  logic         check_regfile;
  logic [7:0]   check_address;
  logic [MACROS-1:0] macro_fail;
  logic [MACROS-1:0] macro_failed;
  logic [7:0]   macro_fail_address [MACROS];

  // result selection
  logic         any_fail;
  logic [4:0]   first_macro;
  logic [7:0]   first_address;

  // start request from the TAP
  logic         start_refuse_sync;

  ecr_sync #(
    .WIDTH(3)
  ) u_tap_sync (
    .clk(clk),
    .rst_n(1'b1),
    .hold(capture_hold),
    .d({tap_start_request, tap_start_refuse, tap_status_ack}),
    .q({start_sync, start_refuse_sync, status_ack_sync})
  );

  // A request that is still high when the core leaves reset starts a run then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_start_ack <= 1'b0;
    end else begin
      tap_start_ack <= start_sync;
    end
  end

  assign start_event = start_sync && !tap_start_ack;

  // A request during a run or a refused one must leave the failure records alone.
  assign start_accept = state == IDLE && start_event && !(test_mode || start_refuse_sync || slots_busy);

  // status copy for the TAP, refreshed whenever the handshake is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_status_request <= 1'b0;
      tap_status_data <= '0;
    end else if (!tap_status_request && !status_ack_sync) begin
      tap_status_data <= {fail_addr, fail_macro, running, refused, pass, done};
      tap_status_request <= 1'b1;
    end else if (tap_status_request && status_ack_sync) begin
      tap_status_request <= 1'b0;
    end
  end

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_down = element == 3'd3 || element == 3'd4;
  assign op_write = element == 3'd0 || second_op;
  assign op_value = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign element_end = element_down ? address == 8'd0 : address == last_address;
  assign march_end = element == 3'd5 && element_end;

  always_comb begin
    next_element = element;
    next_address = address;
    if (element != 3'd0 && element != 3'd5 && !second_op) begin
      next_address = address;
    end else if (element_end) begin
      next_element = element + 3'd1;
      next_address = (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
    end else if (element_down) begin
      next_address = address - 8'd1;
    end else begin
      next_address = address + 8'd1;
    end
  end

  // run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mbist_lock <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
      running <= 1'b0;
      fail_macro <= '0;
      fail_addr <= '0;
      engine_mbist_start <= '0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      last_address <= '0;
      drain_count <= '0;
    end else begin
      engine_mbist_start <= '0;

      case (state)
        IDLE: begin
          if (start_event && (test_mode || start_refuse_sync || slots_busy)) begin
            refused <= 1'b1;
          end else if (start_event) begin
            mbist_lock <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            refused <= 1'b0;
            running <= 1'b1;
            fail_macro <= '0;
            fail_addr <= '0;
            engine_mbist_start <= '1;
            element <= '0;
            second_op <= 1'b0;
            address <= '0;
            last_address <= 8'd255;
            state <= MARCH_SRAM;
          end
        end

        MARCH_SRAM, MARCH_REGFILE: begin
          second_op <= (element != 3'd0 && element != 3'd5) ? !second_op : 1'b0;
          element <= next_element;
          address <= next_address;
          if (march_end && state == MARCH_SRAM) begin
            element <= '0;
            address <= '0;
            last_address <= 8'd127;
            state <= MARCH_REGFILE;
          end else if (march_end) begin
            drain_count <= '0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'd3) begin
            state <= WAIT_ENGINES;
          end
        end

        WAIT_ENGINES: begin
          if (&engine_mbist_done) begin
            done <= 1'b1;
            pass <= !any_fail;
            running <= 1'b0;
            fail_macro <= first_macro;
            fail_addr <= first_address;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // access registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_sram <= 1'b0;
      access_regfile <= 1'b0;
      access_write <= 1'b0;
      access_value <= 1'b0;
      access_address <= '0;
    end else begin
      access_sram <= state == MARCH_SRAM;
      access_regfile <= state == MARCH_REGFILE;
      access_write <= op_write;
      access_value <= op_value;
      access_address <= address;
    end
  end

  assign sram_mbist_enable = {SRAMS{access_sram}};
  assign sram_mbist_write = {SRAMS{access_write}};
  assign sram_mbist_address = {SRAMS{access_address}};
  assign sram_mbist_write_data = {SRAMS * 128{access_value}};
  assign regfile_mbist_enable = {REGFILES{access_regfile}};
  assign regfile_mbist_write = {REGFILES{access_write}};
  assign regfile_mbist_address = {REGFILES{access_address[6:0]}};
  assign regfile_mbist_write_data = {REGFILES * 64{access_value}};

  // The read data arrives one cycle after the access. It is compared in 16-bit groups in that cycle and
  // the groups are reduced in the next, to keep the macro output path short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_sram <= 1'b0;
      compare_regfile <= 1'b0;
      compare_value <= 1'b0;
      compare_address <= '0;
      sram_group_fail <= '0;
      regfile_group_fail <= '0;
      check_sram <= 1'b0;
      check_regfile <= 1'b0;
      check_address <= '0;
    end else begin
      compare_sram <= access_sram && !access_write;
      compare_regfile <= access_regfile && !access_write;
      compare_value <= access_value;
      compare_address <= access_address;
      for (int group = 0; group < SRAMS * SRAM_GROUPS; group++) begin
        sram_group_fail[group] <= |(sram_mbist_read_data[16*group +: 16] ^ {16{compare_value}});
      end
      for (int group = 0; group < REGFILES * REGFILE_GROUPS; group++) begin
        regfile_group_fail[group] <= |(regfile_mbist_read_data[16*group +: 16] ^ {16{compare_value}});
      end
      check_sram <= compare_sram;
      check_regfile <= compare_regfile;
      check_address <= compare_address;
    end
  end

  always_comb begin
    for (int macro = 0; macro < SRAMS; macro++) begin
      macro_fail[macro] = check_sram && |sram_group_fail[SRAM_GROUPS*macro +: SRAM_GROUPS];
    end
    for (int macro = 0; macro < REGFILES; macro++) begin
      macro_fail[SRAMS+macro] = check_regfile && |regfile_group_fail[REGFILE_GROUPS*macro +: REGFILE_GROUPS];
    end
  end

  // first failing address of each top macro
  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      macro_failed <= '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        macro_fail_address[macro] <= '0;
      end
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_fail[macro] && !macro_failed[macro]) begin
          macro_failed[macro] <= 1'b1;
          macro_fail_address[macro] <= check_address;
        end
      end
    end
  end

  // lowest-numbered failing macro: engines 0 to 3 (macros 0 to 15), then the top macros
  always_comb begin
    any_fail = 1'b0;
    first_macro = '0;
    first_address = '0;
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      if (macro_failed[macro]) begin
        any_fail = 1'b1;
        first_macro = FIRST_TOP_MACRO + 5'(macro);
        first_address = macro_fail_address[macro];
      end
    end
    for (int engine = 3; engine >= 0; engine--) begin
      if (engine_mbist_fail[engine]) begin
        any_fail = 1'b1;
        first_macro = {1'b0, 2'(engine), engine_mbist_fail_macro[2*engine +: 2]};
        first_address = {2'b00, engine_mbist_fail_addr[6*engine +: 6]};
      end
    end
  end

endmodule
