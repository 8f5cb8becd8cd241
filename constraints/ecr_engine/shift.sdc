# Engine, scan shift at 200 MHz from the tester's clock on port clk

set clock_name scan_clk
set clock_period 5000
set port_budget 2000
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# shift mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source $constraints/scan.sdc
source $constraints/derates.sdc
