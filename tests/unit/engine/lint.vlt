`verilator_config
// shared package constants serve the other blocks
lint_off -rule UNUSEDPARAM -file "*/ecr_pkg.sv"
// one file holds every kit cell model
lint_off -rule DECLFILENAME -file "*/asap7_cells.sv"
