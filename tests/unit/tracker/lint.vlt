`verilator_config
// the shared package holds constants that one unit alone never uses all of
lint_off -rule UNUSEDPARAM -file "*/ecr_pkg.sv"
