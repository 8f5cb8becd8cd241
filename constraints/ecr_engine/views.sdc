# Engine, for its timing views: the functional constraints with no driving cell, which the
# timing model would otherwise count into every arc

set clock_name clk
set clock_period 714
set port_budget 180
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# test_mode is static: off outside test
set_case_analysis 0 [get_ports test_mode]
# scan_en is low: the flops take their functional data
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment_views.sdc
source $constraints/lanes.sdc
source $constraints/derates.sdc
