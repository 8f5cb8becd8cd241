// Register stage for a wire that crosses a channel between the top's column and the engines.
// With HANDSHAKE set it is a two-entry queue with a registered ready, so a valid/ready lane keeps
// one beat a cycle while every hop runs from flop to flop. Without it, valid and data are simply
// registered and out_ready is ignored.
module ecr_channel_stage #(
  parameter int WIDTH = 1,
  parameter bit HANDSHAKE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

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

  if (HANDSHAKE) begin : g_queue
    logic [WIDTH-1:0] entry [2];
    logic             write_ptr;
    logic             read_ptr;
    logic             valid_q;
    logic             full_q;
    logic [1:0]       count;
    logic [1:0]       count_next;
    logic             push;
    logic             pop;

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

    assign unused_out_ready = out_ready;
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
