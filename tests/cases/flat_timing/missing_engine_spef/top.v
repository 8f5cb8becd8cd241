// Four engine copies on one clock
module ecr_top (clk);
  input clk;
  ecr_engine u_engine0 (.clk(clk));
  ecr_engine u_engine1 (.clk(clk));
  ecr_engine u_engine2 (.clk(clk));
  ecr_engine u_engine3 (.clk(clk));
endmodule
