// Reset synchronizer and synchronizer hold
module tb_reset_sync;

  localparam int CLK_HALF = 357;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_sync_n;
  logic hold = 1'b0;
  logic sync_in = 1'b0;
  logic sync_out;

  int errors = 0;
  bit finished = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  ecr_reset_sync dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  ecr_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .hold(hold),
    .d(sync_in),
    .q(sync_out)
  );

  task automatic check(input string what, input logic seen, input logic expected);
    if (seen !== expected) begin
      $error("%s: %b, expected %b", what, seen, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    check("in reset", rst_sync_n, 1'b0);

    // release after exactly two clock edges
    #(100);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check("one edge after release", rst_sync_n, 1'b0);
    @(posedge clk);
    #1;
    check("two edges after release", rst_sync_n, 1'b1);

    // assertion also waits for the second edge: the port reaches only the two flops
    @(posedge clk);
    #(100);
    rst_n = 1'b0;
    #1;
    check("no assertion between edges", rst_sync_n, 1'b1);
    @(posedge clk);
    #1;
    check("one edge after assertion", rst_sync_n, 1'b1);
    @(posedge clk);
    #1;
    check("two edges after assertion", rst_sync_n, 1'b0);
    #(100);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check("released again", rst_sync_n, 1'b1);

    // a pulse that covers no edge is not seen
    #(100);
    rst_n = 1'b0;
    #(50);
    rst_n = 1'b1;
    repeat (3) begin
      @(posedge clk);
      #1;
      check("a pulse that covers no edge", rst_sync_n, 1'b1);
    end

    // a pulse that covers one edge gives exactly one cycle of reset
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check("one cycle of reset after a one-edge pulse", rst_sync_n, 1'b0);
    @(posedge clk);
    #1;
    check("after one cycle of reset", rst_sync_n, 1'b1);
    @(posedge clk);
    #1;
    check("still out of reset", rst_sync_n, 1'b1);

    // the synchronizer takes two edges, and hold freezes its first stage
    @(negedge clk);
    sync_in = 1'b1;
    @(posedge clk);
    #1;
    check("synchronizer after one edge", sync_out, 1'b0);
    @(posedge clk);
    #1;
    check("synchronizer after two edges", sync_out, 1'b1);
    @(negedge clk);
    hold = 1'b1;
    sync_in = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    check("synchronizer held", sync_out, 1'b1);
    hold = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check("synchronizer released", sync_out, 1'b0);

    // test mode takes the port straight through
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check("test mode assertion", rst_sync_n, 1'b0);
    @(posedge clk);
    #(100);
    rst_n = 1'b1;
    #1;
    check("test mode release without an edge", rst_sync_n, 1'b1);
    test_mode = 1'b0;

    $display("tb_reset_sync: %0d errors", errors);
    finished = 1'b1;
  end

endmodule
