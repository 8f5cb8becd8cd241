// Runs the unit testbenches of the top's own blocks side by side

module tb_unit_top;

  bit ingress_finished;
  bit job_bus_finished;
  bit merge_finished;
  bit matrix_finished;
  bit wrappers_finished;
  bit stage_finished;
  int ingress_errors;
  int job_bus_errors;
  int merge_errors;
  int matrix_errors;
  int wrappers_errors;
  int stage_errors;

  tb_ingress u_ingress (.finished(ingress_finished), .errors(ingress_errors));
  tb_job_bus u_job_bus (.finished(job_bus_finished), .errors(job_bus_errors));
  tb_merge u_merge (.finished(merge_finished), .errors(merge_errors));
  tb_matrix_cache u_matrix (.finished(matrix_finished), .errors(matrix_errors));
  tb_macro_wrappers u_wrappers (.finished(wrappers_finished), .errors(wrappers_errors));
  tb_channel_stage u_stage (.finished(stage_finished), .errors(stage_errors));

  initial begin
    fork
      begin
        wait (ingress_finished && job_bus_finished && merge_finished && matrix_finished && wrappers_finished
              && stage_finished);
      end
      begin
        #200000;
        $error("timeout");
      end
    join_any
    if (!(ingress_finished && job_bus_finished && merge_finished && matrix_finished && wrappers_finished
          && stage_finished)
        || ingress_errors + job_bus_errors + merge_errors + matrix_errors + wrappers_errors + stage_errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
