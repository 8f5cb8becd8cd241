// A top with the fourth engine copy left out
module ecr_top (clk);
  input clk;
  ecr_engine u_engine0 (.clk(clk));
  ecr_engine u_engine1 (.clk(clk));
  ecr_engine u_engine2 (.clk(clk));
endmodule
