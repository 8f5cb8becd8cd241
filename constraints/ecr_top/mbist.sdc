# Top, MBIST mode: the march runs on the core clock, with test mode off

set mode_clocks {clk 714 pclk 5000 tck 20000}
set apb_clock pclk
set crossing_pairs {clk pclk pclk clk clk tck tck clk}
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# test_mode is static: off outside test
set_case_analysis 0 [get_ports test_mode]
# scan_en is low: the flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# The chip holds the tester's clock and the scan inputs low outside scan test, and scan_out is
# held at 0 by its gate on scan_en, so no scan pin is timed in this mode.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/initiator.sdc
source $constraints/transport.sdc
source $constraints/dma.sdc
source $constraints/apb.sdc
source $constraints/tap.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
source $constraints/derates.sdc
