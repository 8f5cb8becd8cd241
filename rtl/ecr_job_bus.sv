// Shared job bus from the tracker to the four engines. The tracker keeps one op per engine on its
// job registers, and we serve them round-robin, one beat a cycle, into a bus register whose common
// wires the top carries east through a register stage in every channel. A DECODE goes out as eight
// COEF beats with its coefficients, an eighth each, and then the DECODE beat, which carries the
// job's meta for the merge on the coefficient wires that the engine ignores.
//
// The engines are several cycles away, so a beat is granted only when it is sure to be taken on
// arrival. An engine's job_ready falls only in the cycle after it takes a DECODE or a CLEAR, so we
// need its ready from the return stages, and after a DECODE or CLEAR beat we hold the engine out
// until the first ready sample taken after that beat arrived has come back. Every granted beat is
// then taken, and the tracker's op is acknowledged when its last beat is granted.
module ecr_job_bus #(
  // register stages between the bus register and u_engine0's pins, and back from its job_ready
  // to our input; each engine further east adds one each way
  parameter int OUT_STAGES = 1,
  parameter int BACK_STAGES = 1
) (
  input  logic           clk,
  input  logic           rst_n,

  // tracker side, engine e at [e*W +: W]
  input  logic [3:0]     in_valid,
  output logic [3:0]     in_ready,
  input  logic [7:0]     in_op,
  input  logic [3:0]     in_set,
  input  logic [15:0]    in_rows,
  input  logic [59:0]    in_owner,
  input  logic [1535:0]  in_coef,
  input  logic [143:0]   in_meta,

  // shared bus, and each engine's job_ready after the return stages
  output logic [3:0]     job_valid,
  input  logic [3:0]     job_ready,
  output logic [1:0]     job_op,
  output logic           job_set,
  output logic [3:0]     job_rows,
  output logic [14:0]    job_owner,
  output logic [47:0]    job_coef
);

  import ecr_pkg::OP_DECODE;
  import ecr_pkg::OP_CLEAR;
  import ecr_pkg::OP_COEF;

  localparam int ENGINE_COUNT = 4;
  localparam logic [3:0] DECODE_BEAT = 4'd8;

  // Cycles from a grant to the engine's pins, plus cycles from its job_ready to ready_q. The
  // engine stays out of the round robin for that long after a DECODE or CLEAR beat.
  function automatic logic [3:0] hold_cycles(input int engine);
    return 4'(2 + OUT_STAGES + BACK_STAGES + 2 * engine);
  endfunction

  // bus register
  logic [ENGINE_COUNT-1:0] bus_valid_q;
  logic [1:0]              bus_op_q;
  logic                    bus_set_q;
  logic [3:0]              bus_rows_q;
  logic [14:0]             bus_owner_q;
  logic [47:0]             bus_coef_q;

  // engine state as seen from here
  logic [ENGINE_COUNT-1:0] ready_q;
  logic [3:0]              hold_q [ENGINE_COUNT];
  logic [ENGINE_COUNT-1:0] held;

  // COEF beats of each tracker DECODE granted so far
  logic [3:0] part_q [ENGINE_COUNT];

  // arbiter
  logic [ENGINE_COUNT-1:0] source_decode;
  logic [ENGINE_COUNT-1:0] eligible;
  logic [ENGINE_COUNT-1:0] grant;
  logic [ENGINE_COUNT-1:0] last_grant_q;
  logic                    issue;

  // next beat
  logic [1:0]  next_op;
  logic        next_set;
  logic [3:0]  next_rows;
  logic [14:0] next_owner;
  logic [47:0] next_coef;
  logic        next_coef_beat;
  logic        next_closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= job_ready;
    end
  end

  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_engine
    logic closing;

    assign source_decode[e] = (in_op[2*e +: 2] == OP_DECODE);
    assign closing = grant[e] & next_closing;
    assign held[e] = (hold_q[e] != 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_q[e] <= '0;
      end else if (closing) begin
        hold_q[e] <= hold_cycles(e);
      end else if (held[e]) begin
        hold_q[e] <= hold_q[e] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_q[e] <= '0;
      end else if (grant[e] && next_coef_beat) begin
        part_q[e] <= part_q[e] + 4'd1;
      end else if (grant[e]) begin
        part_q[e] <= '0;
      end
    end
  end

  assign eligible = in_valid & ready_q & ~held;
  assign in_ready = grant & {ENGINE_COUNT{~next_coef_beat}};

  // round robin, starting after the last engine served
  always_comb begin
    logic [2*ENGINE_COUNT-1:0] doubled;
    logic [2*ENGINE_COUNT-1:0] after_last;
    logic [2*ENGINE_COUNT-1:0] first;
    logic                      found;

    doubled = {eligible, eligible};
    after_last = '0;
    for (int i = 1; i < 2 * ENGINE_COUNT; i++) begin
      after_last[i] = after_last[i-1] | ((i - 1) < ENGINE_COUNT ? last_grant_q[i-1] : 1'b0);
    end
    first = '0;
    found = 1'b0;
    for (int i = 0; i < 2 * ENGINE_COUNT; i++) begin
      if (doubled[i] && after_last[i] && !found) begin
        first[i] = 1'b1;
        found = 1'b1;
      end
    end
    grant = first[ENGINE_COUNT-1:0] | first[2*ENGINE_COUNT-1:ENGINE_COUNT];
  end

  assign issue = (grant != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_q <= {1'b1, {(ENGINE_COUNT-1){1'b0}}};
    end else if (issue) begin
      last_grant_q <= grant;
    end
  end

  // beat of the granted engine: COEF eighths first for a DECODE, then the DECODE with its meta
  always_comb begin
    next_op = OP_DECODE;
    next_set = 1'b0;
    next_rows = '0;
    next_owner = '0;
    next_coef = '0;
    next_coef_beat = 1'b0;
    next_closing = 1'b0;
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      if (grant[e]) begin
        next_coef_beat = source_decode[e] & (part_q[e] != DECODE_BEAT);
        next_op = next_coef_beat ? OP_COEF : in_op[2*e +: 2];
        next_closing = ~next_coef_beat & (source_decode[e] | (in_op[2*e +: 2] == OP_CLEAR));
        next_set = in_set[e];
        next_rows = in_rows[4*e +: 4];
        next_owner = in_owner[15*e +: 15];
        next_coef = next_coef_beat ? in_coef[384*e + 48*part_q[e][2:0] +: 48]
                                   : {12'd0, in_meta[36*e +: 36]};
      end
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= '0;
    end else begin
      bus_valid_q <= grant;
    end
  end

  // The op fields are reset so that the engines never see unknown values on an idle bus.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_op_q <= OP_DECODE;
      bus_set_q <= 1'b0;
      bus_rows_q <= '0;
      bus_owner_q <= '0;
      bus_coef_q <= '0;
    end else if (issue) begin
      bus_op_q <= next_op;
      bus_set_q <= next_set;
      bus_rows_q <= next_rows;
      bus_owner_q <= next_owner;
      bus_coef_q <= next_coef;
    end
  end

  assign job_valid = bus_valid_q;
  assign job_op = bus_op_q;
  assign job_set = bus_set_q;
  assign job_rows = bus_rows_q;
  assign job_owner = bus_owner_q;
  assign job_coef = bus_coef_q;

endmodule
