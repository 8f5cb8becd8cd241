// APB3 register block.
// ID and, while the core is in reset, STATUS answer in the first access cycle from the APB side. Every
// other register lives in the core clock domain and is reached through a request/acknowledge handshake
// that is raised as early as the setup phase. While the core is in reset such accesses complete with
// PSLVERR. The response pins come from registers alone, never from an APB input in the same cycle,
// which the pins' budgets would not allow.
module ecr_apb_regs (
  // APB3, on the APB clock
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core clock domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_hold,
  output logic [15:0] cfg_deadline,
  output logic [19:0] cfg_abandon,
  output logic [15:0] cfg_quiet,
  input  logic        quiet_active,
  input  logic        slots_busy,
  input  logic        cnt_stale_pulse,
  input  logic        miss_flag,
  input  logic [15:0] miss_mask,
  output logic        miss_clear,
  output logic        mtx_wr_valid,
  output logic [7:0]  mtx_wr_index,
  output logic        mtx_wr_kind,
  output logic [3:0]  mtx_wr_word,
  output logic [31:0] mtx_wr_data,
  input  logic        mtx_wr_ready
);

  localparam logic [31:0] BLOCK_ID = 32'hEC70_0100;

  logic [6:0]  offset;
  logic        in_range;
  logic        is_id;
  logic        is_status;
  logic        is_core;
  logic        access;
  logic        core_in_reset;
  logic        status_local;
  logic        core_access;
  logic        transfer_end;
  logic        core_answer;
  logic        local_ready;
  logic        local_error;
  logic [31:0] local_rdata;
  logic        reset_ready;
  logic        launch;

  logic        request;
  logic        request_write;
  logic [6:0]  request_offset;
  logic [31:0] request_wdata;
  logic        response_ack;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        ack_sync;
  logic        core_alive;
  logic        core_alive_sync;

  // address decode
  assign offset = paddr[8:2];
  assign in_range = paddr[11:9] == 3'd0;
  assign is_id = in_range && offset == 7'd0;
  assign is_status = in_range && offset == 7'd1;
  assign is_core = in_range && ((offset >= 7'd1 && offset <= 7'd7) || (offset >= 7'd64 && offset <= 7'd77));

  // Neither synchronizer is reset with the APB side, because an access in the first cycle after the APB reset
  // must see the true state of the core and of the handshake.
  ecr_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .hold(capture_hold),
    .d({response_ack, core_alive}),
    .q({ack_sync, core_alive_sync})
  );

  assign core_in_reset = ~core_alive_sync;
  assign access = psel && penable && apb_rst_n;
  assign status_local = is_status && core_in_reset;
  assign core_access = is_core && !status_local;

  // Completion. A local answer is registered from the address in the setup phase, so it shows in
  // the first access cycle. A core access is found to meet a core reset in an access cycle, since a
  // reset that ends during the setup phase still lets it launch, and its error shows a cycle later.
  // A core access completes as soon as the acknowledge is seen: request and ack_sync are registers,
  // and the core side holds its response stable until the request falls.
  assign core_answer = request && ack_sync;
  assign transfer_end = access && pready;
  assign launch = psel && apb_rst_n && core_access && !request && !ack_sync && !core_in_reset;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      local_ready <= 1'b0;
      local_error <= 1'b0;
      local_rdata <= '0;
      reset_ready <= 1'b0;
    end else begin
      local_ready <= psel && !core_access && !transfer_end;
      local_error <= !is_id && !status_local;
      reset_ready <= access && core_access && core_in_reset && !transfer_end;
      if (pwrite || !(is_id || status_local)) begin
        local_rdata <= '0;
      end else if (is_id) begin
        local_rdata <= BLOCK_ID;
      end else begin
        local_rdata <= 32'd1;
      end
    end
  end

  // The response falls with the synchronized APB reset, so no transfer completes while the slave is
  // in reset.
  assign pready = apb_rst_n && (local_ready || reset_ready || core_answer);
  assign pslverr = apb_rst_n && ((local_ready && local_error) || reset_ready
                                 || (core_answer && response_error));
  assign prdata = !apb_rst_n ? '0
                : (core_answer && !request_write && !response_error) ? response_rdata
                : local_rdata;

  // request to the core
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_offset <= '0;
      request_wdata <= '0;
    end else if (transfer_end) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
      request_write <= pwrite;
      request_offset <= offset;
      request_wdata <= pwdata;
    end
  end

  ecr_apb_core_side u_core_side (
    .clk(clk),
    .rst_n(rst_n),
    .capture_hold(capture_hold),
    .request(request),
    .request_write(request_write),
    .request_offset(request_offset),
    .request_wdata(request_wdata),
    .response_ack(response_ack),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .core_alive(core_alive),
    .cfg_deadline(cfg_deadline),
    .cfg_abandon(cfg_abandon),
    .cfg_quiet(cfg_quiet),
    .quiet_active(quiet_active),
    .slots_busy(slots_busy),
    .cnt_stale_pulse(cnt_stale_pulse),
    .miss_flag(miss_flag),
    .miss_mask(miss_mask),
    .miss_clear(miss_clear),
    .mtx_wr_valid(mtx_wr_valid),
    .mtx_wr_index(mtx_wr_index),
    .mtx_wr_kind(mtx_wr_kind),
    .mtx_wr_word(mtx_wr_word),
    .mtx_wr_data(mtx_wr_data),
    .mtx_wr_ready(mtx_wr_ready)
  );

endmodule
