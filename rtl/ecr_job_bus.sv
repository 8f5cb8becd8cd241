// Shared job bus from the tracker to the four engines. The tracker keeps one op per engine on its
// job registers, and we serve them round-robin, one beat a cycle, through a register stage that
// drives the common bus wires across the die. A DECODE goes out as eight COEF beats with its
// coefficients, an eighth each, and then the DECODE beat with its meta for the merge. A DECODE is
// acknowledged to the tracker once its last beat is seen taken, so the tracker's registers hold the
// coefficients while they go out. A CLAIM or CLEAR is acknowledged as soon as it is granted, as the
// tracker sends a survivor read only after its CLAIM, and we keep a copy to send again if the
// engine refuses it.
module ecr_job_bus (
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

  // shared bus
  output logic [3:0]     job_valid,
  input  logic [3:0]     job_ready,
  output logic [1:0]     job_op,
  output logic           job_set,
  output logic [3:0]     job_rows,
  output logic [14:0]    job_owner,
  output logic [47:0]    job_coef,
  output logic [35:0]    job_meta
);

  import ecr_pkg::OP_DECODE;
  import ecr_pkg::OP_COEF;

  localparam int ENGINE_COUNT = 4;
  localparam logic [3:0] DECODE_BEAT = 4'd8;

  // bus register
  logic [ENGINE_COUNT-1:0] bus_valid_q;
  logic [1:0]              bus_op_q;
  logic                    bus_decode_q;
  logic                    bus_set_q;
  logic [3:0]              bus_rows_q;
  logic [14:0]             bus_owner_q;
  logic [47:0]             bus_coef_q;
  logic [35:0]             bus_meta_q;
  logic                    bus_final_q;

  // outcome of the previous bus cycle
  logic [ENGINE_COUNT-1:0] sent_q;
  logic [ENGINE_COUNT-1:0] ready_q;
  logic                    final_q;
  logic                    decode_q;
  logic [ENGINE_COUNT-1:0] taken;
  logic [ENGINE_COUNT-1:0] finished;

  // granted CLAIM or CLEAR, already acknowledged
  logic [ENGINE_COUNT-1:0] copy_valid_q;
  logic [1:0]              copy_op_q [ENGINE_COUNT];
  logic [ENGINE_COUNT-1:0] copy_set_q;
  logic [14:0]             copy_owner_q [ENGINE_COUNT];
  logic [ENGINE_COUNT-1:0] copy_load;

  // beats of each tracker op seen taken
  logic [3:0] part_q [ENGINE_COUNT];
  logic [3:0] part [ENGINE_COUNT];

  // arbiter
  logic [ENGINE_COUNT-1:0] source_valid;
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
  logic [35:0] next_meta;
  logic        next_coef_beat;
  logic        next_decode_beat;

  // Engine ready is registered here before any use, because it comes back across the die. So we
  // learn one cycle late whether a beat was taken, and an engine gets a new beat only when none of
  // its beats is on the bus. A refused beat is sent again later, which keeps each engine's beats in
  // order and lets an engine that holds its port low stay out of the way of the others.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
      ready_q <= '0;
      final_q <= 1'b0;
      decode_q <= 1'b0;
    end else begin
      sent_q <= bus_valid_q;
      ready_q <= job_ready;
      final_q <= bus_final_q;
      decode_q <= bus_decode_q;
    end
  end

  assign taken = sent_q & ready_q;
  assign finished = taken & {ENGINE_COUNT{final_q}};

  // the engine's next op: the copy first, then the tracker's register
  assign source_valid = copy_valid_q | in_valid;
  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_source
    assign source_decode[e] = ~copy_valid_q[e] & (in_op[2*e +: 2] == OP_DECODE);
  end

  assign copy_load = grant & ~copy_valid_q & ~source_decode;
  assign in_ready = (finished & {ENGINE_COUNT{decode_q}}) | copy_load;

  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_valid_q[e] <= 1'b0;
      end else if (copy_load[e]) begin
        copy_valid_q[e] <= 1'b1;
      end else if (finished[e]) begin
        copy_valid_q[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (copy_load[e]) begin
        copy_op_q[e] <= in_op[2*e +: 2];
        copy_set_q[e] <= in_set[e];
        copy_owner_q[e] <= in_owner[15*e +: 15];
      end
    end
  end

  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_part
    assign part[e] = part_q[e] + {3'd0, taken[e]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_q[e] <= '0;
      end else if (finished[e]) begin
        part_q[e] <= '0;
      end else if (taken[e]) begin
        part_q[e] <= part_q[e] + 4'd1;
      end
    end
  end

  // The engine's last known ready keeps a busy engine out of the round robin. An engine whose op
  // has just been seen taken waits a cycle, while the tracker's register or the copy moves on.
  assign eligible = source_valid & ready_q & ~bus_valid_q & ~finished;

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

  // beat of the granted engine: COEF eighths first for a DECODE
  always_comb begin
    next_op = OP_DECODE;
    next_set = 1'b0;
    next_rows = '0;
    next_owner = '0;
    next_coef = '0;
    next_meta = '0;
    next_coef_beat = 1'b0;
    next_decode_beat = 1'b0;
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      if (grant[e]) begin
        next_coef_beat = source_decode[e] & (part[e] != DECODE_BEAT);
        next_decode_beat = source_decode[e] & (part[e] == DECODE_BEAT);
        next_op = next_coef_beat ? OP_COEF : in_op[2*e +: 2];
        next_set = in_set[e];
        next_rows = in_rows[4*e +: 4];
        next_owner = in_owner[15*e +: 15];
        next_coef = in_coef[384*e + 48*part[e][2:0] +: 48];
        next_meta = in_meta[36*e +: 36];
        if (copy_valid_q[e]) begin
          next_op = copy_op_q[e];
          next_set = copy_set_q[e];
          next_owner = copy_owner_q[e];
        end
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
      bus_final_q <= 1'b0;
      bus_decode_q <= 1'b0;
    end else if (issue) begin
      bus_op_q <= next_op;
      bus_set_q <= next_set;
      bus_rows_q <= next_rows;
      bus_owner_q <= next_owner;
      bus_final_q <= ~next_coef_beat;
      bus_decode_q <= next_decode_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && next_coef_beat) begin
      bus_coef_q <= next_coef;
    end
    if (issue && next_decode_beat) begin
      bus_meta_q <= next_meta;
    end
  end

  assign job_valid = bus_valid_q;
  assign job_op = bus_op_q;
  assign job_set = bus_set_q;
  assign job_rows = bus_rows_q;
  assign job_owner = bus_owner_q;
  assign job_coef = bus_coef_q;
  assign job_meta = bus_meta_q;

endmodule
