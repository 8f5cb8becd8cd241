rtl/ecr_pkg.sv
rtl/ecr_clock_gate.sv
rtl/ecr_sram_64x256.sv
rtl/ecr_engine_ingress.sv
rtl/ecr_engine_crc.sv
rtl/ecr_engine_landing.sv
rtl/ecr_engine_jobs.sv
rtl/ecr_engine_mac.sv
rtl/ecr_engine_outbuf.sv
rtl/ecr_engine_egress.sv
rtl/ecr_engine_mbist.sv
rtl/ecr_engine.sv
sim/cells/asap7_cells.sv
sim/macros/ecr_macro_faults_pkg.sv
sim/macros/fakeram7_64x256.sv
