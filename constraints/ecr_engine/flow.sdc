# Engine, for layout: the functional clock with test_mode and scan_en left free and untimed,
# so that the shift paths get their hold repair too. Both are static in every sign-off mode,
# which holds them by case analysis.

set clock_name clk
set clock_period 714
set port_budget 180
set constraints [file dirname [info script]]

source $constraints/clocks.sdc
source $constraints/environment.sdc
source $constraints/lanes.sdc
source $constraints/derates.sdc
