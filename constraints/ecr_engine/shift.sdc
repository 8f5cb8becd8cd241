# Engine, scan shift at 200 MHz from the tester's clock on port clk

set clock_name scan_clk
set clock_period 5000
set port_budget 2000
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# test_mode is static: on throughout test
set_case_analysis 1 [get_ports test_mode]
# scan_en is high: the flops shift through their scan inputs
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source $constraints/scan.sdc
source $constraints/derates.sdc
