// Core-clock side of the APB register block.
// It holds the configuration, the stale counter and the matrix index, and serves one APB access at a time
// through a four-phase request/acknowledge handshake with the APB side. The request payload stays stable
// in the APB domain from request to acknowledge, and the response stays stable here until the request falls.
module ecr_apb_core_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_hold,

  // handshake with the APB side
  input  logic        request,
  input  logic        request_write,
  input  logic [6:0]  request_offset,
  input  logic [31:0] request_wdata,
  output logic        response_ack,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        core_alive,

  // configuration
  output logic [15:0] cfg_deadline,
  output logic [19:0] cfg_abandon,
  output logic [15:0] cfg_quiet,

  // status
  input  logic        quiet_active,
  input  logic        slots_busy,
  input  logic        cnt_stale_pulse,
  input  logic        miss_flag,
  input  logic [15:0] miss_mask,
  output logic        miss_clear,

  // matrix cache fill
  output logic        mtx_wr_valid,
  output logic [7:0]  mtx_wr_index,
  output logic        mtx_wr_kind,
  output logic [3:0]  mtx_wr_word,
  output logic [31:0] mtx_wr_data,
  input  logic        mtx_wr_ready
);

  localparam logic [6:0] OFFSET_STATUS = 7'd1;
  localparam logic [6:0] OFFSET_MISS_MASK = 7'd2;
  localparam logic [6:0] OFFSET_MISS_CLEAR = 7'd3;
  localparam logic [6:0] OFFSET_DEADLINE = 7'd4;
  localparam logic [6:0] OFFSET_ABANDON = 7'd5;
  localparam logic [6:0] OFFSET_QUIET = 7'd6;
  localparam logic [6:0] OFFSET_STALE_COUNT = 7'd7;
  localparam logic [6:0] OFFSET_MTX_INDEX = 7'd64;
  localparam logic [6:0] OFFSET_MTX_COEF0 = 7'd65;
  localparam logic [6:0] OFFSET_MTX_TAG = 7'd77;

  typedef enum logic [1:0] {
    IDLE,
    MATRIX,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        stale;
  logic [15:0] stale_count;
  logic [7:0]  mtx_index;
  logic [31:0] read_value;
  logic        matrix_access;

  ecr_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .hold(capture_hold),
    .d(request),
    .q(request_sync)
  );

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (request_offset)
      OFFSET_STATUS: read_value = {28'd0, slots_busy, miss_flag, quiet_active, 1'b0};
      OFFSET_MISS_MASK: read_value = {16'd0, miss_mask};
      OFFSET_DEADLINE: read_value = {16'd0, cfg_deadline};
      OFFSET_ABANDON: read_value = {12'd0, cfg_abandon};
      OFFSET_QUIET: read_value = {16'd0, cfg_quiet};
      OFFSET_STALE_COUNT: read_value = {16'd0, stale_count};
      OFFSET_MTX_INDEX: read_value = {24'd0, mtx_index};
      default: read_value = '0;
    endcase
  end

  assign matrix_access = request_write && request_offset >= OFFSET_MTX_COEF0 && request_offset <= OFFSET_MTX_TAG;

  // A request that is still high when the core leaves reset was issued before the reset. It is answered
  // with an error and not carried out, so that it cannot act on the freshly reset state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      stale <= 1'b1;
      core_alive <= 1'b0;
      response_ack <= 1'b0;
      cfg_deadline <= 16'h0400;
      cfg_abandon <= 20'h0_4000;
      cfg_quiet <= 16'h0800;
      mtx_index <= '0;
      miss_clear <= 1'b0;
      mtx_wr_valid <= 1'b0;
      mtx_wr_index <= '0;
      mtx_wr_kind <= 1'b0;
      mtx_wr_word <= '0;
      mtx_wr_data <= '0;
    end else begin
      core_alive <= 1'b1;
      miss_clear <= 1'b0;
      if (!request_sync) begin
        stale <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (request_sync && stale) begin
            response_ack <= 1'b1;
            state <= DONE;
          end else if (request_sync) begin
            if (matrix_access) begin
              mtx_wr_valid <= 1'b1;
              mtx_wr_index <= mtx_index;
              mtx_wr_kind <= request_offset == OFFSET_MTX_TAG;
              mtx_wr_word <= request_offset == OFFSET_MTX_TAG ? 4'd0 : 4'(request_offset - OFFSET_MTX_COEF0);
              mtx_wr_data <= request_wdata;
              state <= MATRIX;
            end else begin
              response_ack <= 1'b1;
              state <= DONE;
            end
            if (request_write) begin
              case (request_offset)
                OFFSET_MISS_CLEAR: miss_clear <= request_wdata[0];
                OFFSET_DEADLINE: cfg_deadline <= request_wdata[15:0];
                OFFSET_ABANDON: cfg_abandon <= request_wdata[19:0];
                OFFSET_QUIET: cfg_quiet <= request_wdata[15:0];
                OFFSET_MTX_INDEX: mtx_index <= request_wdata[7:0];
                default: ;
              endcase
            end
          end
        end

        MATRIX: begin
          if (mtx_wr_ready) begin
            mtx_wr_valid <= 1'b0;
            response_ack <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!request_sync) begin
            response_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The response is kept through a core reset. The APB side can still complete an access on the
  // acknowledge it synchronized before the reset, for up to two pclk edges, and takes the response then.
  always_ff @(posedge clk) begin
    if (rst_n && state == IDLE && request_sync) begin
      response_error <= stale;
      response_rdata <= (stale || request_write) ? 32'd0 : read_value;
    end
  end

  // stale completion and beat counter, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
    end else if (cnt_stale_pulse && stale_count != 16'hFFFF) begin
      stale_count <= stale_count + 16'd1;
    end
  end

endmodule
