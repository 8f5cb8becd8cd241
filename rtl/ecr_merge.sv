// Egress merge at the east end. Each engine's 128-bit egress beats are packed four at a time into a
// 512-bit rdat beat, and an output register takes a packed beat or a completion record in
// round-robin order. The parent id, segment and row shards of each beat come from the job meta,
// which the shared job bus carries with each DECODE beat. Every beat on that bus is taken by its
// engine, so we snoop the meta of every DECODE beat into a queue per engine, because an engine can
// accept the next DECODE for a landing set while the previous result of that set is still leaving.
module ecr_merge (
  input  logic          clk,
  input  logic          rst_port_n,
  input  logic          test_mode,
  input  logic          scan_en,

  input  logic [3:0]    job_valid,
  input  logic [1:0]    job_op,
  input  logic [35:0]   job_meta,

  input  logic [3:0]    egr_valid,
  output logic [3:0]    egr_ready,
  input  logic [511:0]  egr_data,
  input  logic [3:0]    egr_set,
  input  logic [7:0]    egr_row,
  input  logic [11:0]   egr_word,
  input  logic [3:0]    egr_half,
  input  logic [3:0]    egr_last,

  input  logic          rec_valid,
  output logic          rec_ready,
  input  logic [63:0]   rec_data,

  output logic          rdat_valid,
  input  logic          rdat_ready,
  output logic [511:0]  rdat_data,
  output logic [31:0]   rdat_info,

  output logic          done_valid,
  output logic [1:0]    done_engine,
  output logic          done_set,

  output logic          east_rst_n
);

  import ecr_pkg::OP_DECODE;

  localparam int ENGINE_COUNT = 4;
  localparam int SOURCES = ENGINE_COUNT + 1;
  localparam int RECORD_SOURCE = ENGINE_COUNT;
  localparam int META_DEPTH = 4;

  // record fields: parent id, status, rebuilt bitmap, superseded bitmap
  localparam logic [63:0] RECORD_FIELDS = 64'h0FFF_0FFF_0007_FFFF;

  // The core reset's synchronizer stands in the west column, too far from the east end for one
  // cycle, so the reset pin has a second synchronizer here. Its output gates rdat_valid, which must be
  // low from the edge at which the core reset takes effect, and feeds the east end's local reset one
  // cycle behind it, here and in channel 4's stages. Both synchronizers assert and release at the
  // same edge unless the pin changes within a flop's setup window, when they may differ by one edge.
  logic port_rst_n;
  logic rst_local_n;

  ecr_reset_sync u_port_reset (
    .clk(clk),
    .rst_n(rst_port_n),
    .test_mode(test_mode),
    .rst_sync_n(port_rst_n)
  );

  assign east_rst_n = port_rst_n;

  always_ff @(posedge clk) begin
    rst_local_n <= port_rst_n;
  end

  // meta snoop
  logic [ENGINE_COUNT-1:0] snoop_valid;
  logic [35:0]             snoop_meta;

  // meta queues
  logic [2:0]  meta_count [ENGINE_COUNT];
  logic [1:0]  meta_write_ptr [ENGINE_COUNT];
  logic [1:0]  meta_read_ptr [ENGINE_COUNT];
  logic [35:0] meta_entry [ENGINE_COUNT][META_DEPTH];

  // packers
  logic [1:0]   pack_count [ENGINE_COUNT];
  logic [ENGINE_COUNT-1:0] pack_full;
  logic [ENGINE_COUNT-1:0] pack_last;
  logic [ENGINE_COUNT-1:0] pack_set;
  logic [511:0] pack_data [ENGINE_COUNT];
  logic [25:0]  pack_info [ENGINE_COUNT];

  // record buffer
  logic        record_valid;
  logic [63:0] record_data;

  // arbiter and output register
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] winner;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] last_grant;
  logic               output_load;
  logic               output_pop;
  logic               output_clk;
  logic               any_request;
  logic               output_valid;
  logic [511:0]       output_data;
  logic [31:0]        output_info;
  logic               output_last;
  logic [1:0]         output_engine;
  logic               output_set;
  logic [511:0]       next_data;
  logic [31:0]        next_info;
  logic               next_last;
  logic [1:0]         next_engine;
  logic               next_set;

  // One beat a cycle on the bus, so one snoop register serves every engine.
  always_ff @(posedge clk) begin
    if (job_valid != '0) begin
      snoop_meta <= job_meta;
    end
  end

  // meta queues
  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_meta
    logic pop;

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        snoop_valid[e] <= 1'b0;
      end else begin
        snoop_valid[e] <= job_valid[e] & (job_op == OP_DECODE);
      end
    end

    assign pop = grant[e] & pack_last[e];

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        meta_count[e] <= 3'd0;
        meta_write_ptr[e] <= 2'd0;
        meta_read_ptr[e] <= 2'd0;
      end else begin
        // pop comes late from rdat_ready, so it only picks one of two sums
        if (pop) begin
          meta_count[e] <= meta_count[e] + {2'd0, snoop_valid[e]} - 3'd1;
        end else begin
          meta_count[e] <= meta_count[e] + {2'd0, snoop_valid[e]};
        end
        if (snoop_valid[e]) begin
          meta_write_ptr[e] <= meta_write_ptr[e] + 2'd1;
        end
        if (pop) begin
          meta_read_ptr[e] <= meta_read_ptr[e] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (snoop_valid[e]) begin
        meta_entry[e][meta_write_ptr[e]] <= snoop_meta;
      end
    end
  end

  // Packers. egr_ready is simply "packer not full", a register, so a packer takes four beats and
  // then waits at least one cycle for its grant. That is 4/5 of the lane rate against the 2/3 that
  // a full-rate decode produces.
  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_pack
    logic        take;
    logic [35:0] head;
    logic [1:0]  row;
    logic [3:0]  shard;

    assign egr_ready[e] = ~pack_full[e];
    assign take = egr_valid[e] & ~pack_full[e];

    assign head = meta_entry[e][meta_read_ptr[e]];
    assign row = egr_row[2*e +: 2];
    assign shard = head[20 + 4 * row +: 4];

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        pack_count[e] <= 2'd0;
        pack_full[e] <= 1'b0;
      end else begin
        if (take) begin
          pack_count[e] <= pack_count[e] + 2'd1;
        end
        if (take && pack_count[e] == 2'd3) begin
          pack_full[e] <= 1'b1;
        end else if (grant[e]) begin
          pack_full[e] <= 1'b0;
        end
      end
    end

    // Chunk k of the beat is word 2b + k/2, half k%2. The four chunks are written by constant
    // part-selects, because one front end sized the offset of a variable part-select too narrow
    // and wrote the last chunk over the second.
    always_ff @(posedge clk) begin
      if (take) begin
        case ({egr_word[3*e], egr_half[e]})
          2'd0: pack_data[e][127:0] <= egr_data[128*e +: 128];
          2'd1: pack_data[e][255:128] <= egr_data[128*e +: 128];
          2'd2: pack_data[e][383:256] <= egr_data[128*e +: 128];
          default: pack_data[e][511:384] <= egr_data[128*e +: 128];
        endcase
      end
    end

    // beat info: {beat, segment, shard, parent id}
    always_ff @(posedge clk) begin
      if (take && pack_count[e] == 2'd0) begin
        pack_info[e] <= {egr_word[3*e+1 +: 2], head[19:16], shard, head[15:0]};
        pack_set[e] <= egr_set[e];
        pack_last[e] <= 1'b0;
      end
      if (take && egr_last[e]) begin
        pack_last[e] <= 1'b1;
      end
    end
  end

  // record buffer
  assign rec_ready = ~record_valid;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      record_valid <= 1'b0;
    end else begin
      if (rec_valid && !record_valid) begin
        record_valid <= 1'b1;
      end else if (grant[RECORD_SOURCE]) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!record_valid) begin
      record_data <= rec_data & RECORD_FIELDS;
    end
  end

  // round robin, starting after the last source served
  assign request = {record_valid, pack_full};

  always_comb begin
    logic [2*SOURCES-1:0] doubled;
    logic [2*SOURCES-1:0] after_last;
    logic [2*SOURCES-1:0] first;
    logic                 found;

    doubled = {request, request};
    after_last = '0;
    for (int i = 1; i < 2 * SOURCES; i++) begin
      after_last[i] = after_last[i-1] | ((i - 1) < SOURCES ? last_grant[i-1] : 1'b0);
    end
    first = '0;
    found = 1'b0;
    for (int i = 0; i < 2 * SOURCES; i++) begin
      if (doubled[i] && after_last[i] && !found) begin
        first[i] = 1'b1;
        found = 1'b1;
      end
    end
    winner = first[SOURCES-1:0] | first[2*SOURCES-1:SOURCES];
  end

  assign grant = winner & {SOURCES{output_load}};

  assign any_request = (request != '0);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      last_grant <= {1'b1, {(SOURCES-1){1'b0}}};
    end else if (output_load && any_request) begin
      last_grant <= winner;
    end
  end

  // The source is chosen from registers alone.
  always_comb begin
    next_data = {448'd0, record_data};
    next_info = {5'd0, 1'b1, 10'd0, record_data[15:0]};
    next_last = 1'b0;
    next_engine = 2'd0;
    next_set = 1'b0;
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      if (winner[e]) begin
        next_data = pack_data[e];
        next_info = {6'd0, pack_info[e]};
        next_last = pack_last[e];
        next_engine = 2'(e);
        next_set = pack_set[e];
      end
    end
  end

  // Output register. It loads whenever it is empty or its beat leaves at the port, so rdat_ready
  // from the pin reaches the grant, the packers' full flags and one clock gate's enable, all beside
  // the rdat pins.
  assign output_load = ~output_valid | rdat_ready;
  assign output_pop = output_valid & rdat_ready;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= any_request;
    end
  end

  // rdat_ready arrives late from the pin, so the output register takes one instantiated gate
  // rather than an enable multiplexer on every bit.
  ecr_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= next_data;
    output_info <= next_info;
    output_last <= next_last;
    output_engine <= next_engine;
    output_set <= next_set;
  end

  assign rdat_valid = output_valid & port_rst_n;
  assign rdat_data = output_data;
  assign rdat_info = output_info;

  // job done once its last beat is taken at the port
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= output_pop & output_last;
    end
  end

  always_ff @(posedge clk) begin
    done_engine <= output_engine;
    done_set <= output_set;
  end

endmodule
