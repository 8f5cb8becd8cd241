# Engine, at-speed capture: two pulses of the core clock after scan_en falls

set clock_name clk
set clock_period 714
set port_budget 180
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# test_mode is static: on throughout test
set_case_analysis 1 [get_ports test_mode]
# scan_en is low: the flops take their functional data
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc
source $constraints/lanes.sdc
source $constraints/derates.sdc
