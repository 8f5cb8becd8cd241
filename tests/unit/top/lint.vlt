`verilator_config
// the shared package holds constants that one unit alone never uses all of
lint_off -rule UNUSEDPARAM -file "*/ecr_pkg.sv"
// the top's own scan chains are stitched after placement, so their inputs stay unused in the RTL
lint_off -rule UNUSEDSIGNAL -file "*/ecr_top.sv" -match "*scan_in*"
// register-only channel stages have no ready, and the job stages carry their valid bits as data
lint_off -rule PINCONNECTEMPTY -file "*/ecr_top.sv"
// the cell models hold many cells in one file
lint_off -rule DECLFILENAME -file "*/asap7_cells.sv"
lint_off -rule DECLFILENAME -file "*/ecr_infra_cells.sv"
