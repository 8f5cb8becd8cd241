tb/ecr_tb_ref_pkg.sv
tb/ecr_tb_env_pkg.sv
tb/ecr_tb_transport.sv
tb/ecr_tb_scoreboard.sv
tb/ecr_tb_apb.sv
tb/ecr_tb_tap.sv
tb/ecr_top_tb.sv
