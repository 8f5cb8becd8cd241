# Engine functional mode at 400 ps, which no path of the engine meets

set clock_name clk
set clock_period 400
set port_budget 100
set constraints [file normalize [file join [file dirname [info script]] ../../../../constraints/ecr_engine]]

source $constraints/clocks.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source $constraints/environment.sdc
source $constraints/lanes.sdc
source $constraints/derates.sdc
