# Engine functional mode with the port budgets left out, so the engine's outputs are not timed

set clock_name clk
set clock_period 714
set constraints [file normalize [file join [file dirname [info script]] ../../../../constraints/ecr_engine]]

source $constraints/clocks.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source $constraints/environment.sdc
source $constraints/derates.sdc
