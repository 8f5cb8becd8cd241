// Runs every unit test of the infrastructure blocks in one simulation
module tb_infra;

  int total_errors;
  int passed;

  tb_clock_ctrl u_clock_ctrl ();
  tb_apb_regs u_apb_regs ();
  tb_tap_mbist u_tap_mbist ();
  tb_reset_sync u_reset_sync ();

  initial begin
    fork
      wait (u_clock_ctrl.finished && u_apb_regs.finished && u_tap_mbist.finished && u_reset_sync.finished);
      #(5ms);
    join_any
    total_errors = u_clock_ctrl.errors + u_apb_regs.errors + u_tap_mbist.errors + u_reset_sync.errors;
    passed = int'(u_clock_ctrl.finished && u_clock_ctrl.errors == 0) + int'(u_apb_regs.finished && u_apb_regs.errors == 0)
      + int'(u_tap_mbist.finished && u_tap_mbist.errors == 0) + int'(u_reset_sync.finished && u_reset_sync.errors == 0);
    $display("%0d passed, %0d failed", passed, 4 - passed);
    if (passed != 4) begin
      $error("infrastructure unit tests failed with %0d errors", total_errors);
    end
    $finish;
  end

endmodule
