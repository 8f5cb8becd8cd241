# Top, at-speed capture: two clk pulses reach the core through the capture gate, and the APB
# domain runs on scan_clk

set mode_clocks {clk 714 pclk 5000 tck 20000 scan_clk 5000}
set apb_clock scan_clk
set crossing_pairs {clk scan_clk scan_clk clk clk tck tck clk}
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# test_mode is static: on throughout test
set_case_analysis 1 [get_ports test_mode]
# scan_en is low: the flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_in low from the last shift edge to the next, and scan_out is held at 0
# by its gate on scan_en, so the scan pins are timed in shift alone.
set_case_analysis 0 [get_ports scan_in*]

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
