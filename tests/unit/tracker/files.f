rtl/ecr_pkg.sv
rtl/ecr_tracker_pkg.sv
rtl/ecr_tracker_free_fifo.sv
rtl/ecr_tracker_records.sv
rtl/ecr_tracker_arbiter.sv
rtl/ecr_tracker_slots.sv
rtl/ecr_tracker_scanner.sv
rtl/ecr_tracker_wants.sv
rtl/ecr_tracker_sets.sv
rtl/ecr_tracker_decide.sv
rtl/ecr_tracker_pipe.sv
rtl/ecr_splitter.sv
rtl/ecr_tracker.sv
rtl/ecr_regfile_128x64.sv
sim/macros/ecr_macro_faults_pkg.sv
sim/macros/fakeregfile_128x64.sv
