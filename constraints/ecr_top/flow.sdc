# Top, for layout: the functional clocks with scan_en left free and untimed, so that the shift
# paths get their hold repair on the core clock's tree, which shift shares past the clock mux.
# Sign-off holds scan_en by case analysis in each mode.

set mode_clocks {clk 714 pclk 5000 tck 20000}
set apb_clock pclk
set crossing_pairs {clk pclk pclk clk clk tck tck clk}
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# Test mode is off for layout, so that scan_clk does not reach the core beside clk.
set_case_analysis 0 [get_ports test_mode]
source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/initiator.sdc
source $constraints/transport.sdc
source $constraints/dma.sdc
source $constraints/apb.sdc
source $constraints/tap.sdc
source $constraints/test_ports.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
source $constraints/derates.sdc
