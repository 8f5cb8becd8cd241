// Register stage for a wire that crosses a channel between the top's column and the engines.
// With HANDSHAKE set it is a two-entry queue with a registered ready, so a valid/ready lane keeps
// one beat a cycle while every hop runs from flop to flop. With STALL as well it is a single
// register that holds its beat while out_ready is low and is ready itself when out_ready is high or
// it is empty, so a lane of such stages stalls as one behind the queue at its head and closes up its
// gaps while it waits. Without HANDSHAKE, valid and data are simply
// registered and out_ready is ignored.
module ecr_channel_stage #(
  parameter int WIDTH = 1,
  parameter bit HANDSHAKE = 1'b1,
  parameter bit STALL = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Each stage takes the core reset through a register of its own, so that the release does not
  // run from the column to the far channels in one cycle.
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  if (HANDSHAKE && STALL) begin : g_stall
    logic             valid_q;
    logic [WIDTH-1:0] data_q;
    logic             data_clk;
    logic             load;

    // No guard for the cycle that the local reset adds: the stages on either side take their local
    // reset in the same cycle, so no beat is on its way then.
    assign load = out_ready | ~valid_q;
    assign in_ready = load;
    assign out_valid = valid_q;
    assign out_data = data_q;

    // The ready comes from the far end of the lane, late in the cycle, so the data register takes
    // one instantiated gate rather than an enable multiplexer on every bit.
    ecr_clock_gate u_data_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        valid_q <= 1'b0;
      end else if (load) begin
        valid_q <= in_valid;
      end
    end

    always_ff @(posedge data_clk) begin
      data_q <= in_data;
    end
  end else if (HANDSHAKE) begin : g_queue
    logic             unused_scan_en;
    logic [WIDTH-1:0] entry [2];
    logic             write_ptr;
    logic             read_ptr;
    logic             valid_q;
    logic             full_q;
    logic [1:0]       count;
    logic [1:0]       count_next;
    logic             push;
    logic             pop;

    assign unused_scan_en = scan_en;

    // Not ready in the cycle that the local reset adds, so no beat is taken and then cleared.
    assign in_ready = ~full_q & rst_local_n;
    assign out_valid = valid_q;
    assign out_data = entry[read_ptr];

    assign push = in_valid & ~full_q;
    assign pop = valid_q & out_ready;
    assign count = {full_q, valid_q & ~full_q};
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        write_ptr <= 1'b0;
        read_ptr <= 1'b0;
        valid_q <= 1'b0;
        full_q <= 1'b0;
      end else begin
        write_ptr <= write_ptr ^ push;
        read_ptr <= read_ptr ^ pop;
        valid_q <= (count_next != 2'd0);
        full_q <= (count_next == 2'd2);
      end
    end

    // The free entry is written every cycle whether or not a beat arrives, so in_valid reaches
    // only the pointer and count flops and never the data enables.
    always_ff @(posedge clk) begin
      if (!full_q) begin
        entry[write_ptr] <= in_data;
      end
    end
  end else begin : g_register
    logic unused_out_ready;
    logic unused_scan_en;

    assign unused_out_ready = out_ready;
    assign unused_scan_en = scan_en;
    assign in_ready = 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        out_valid <= 1'b0;
        out_data <= '0;
      end else begin
        out_valid <= in_valid;
        out_data <= in_data;
      end
    end
  end

endmodule
