# Top, scan shift at 200 MHz: scan_clk clocks the core and the APB domain; the TAP keeps tck

set mode_clocks {scan_clk 5000 tck 20000}
set crossing_pairs {scan_clk tck tck scan_clk}
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# test_mode is static: on throughout test
set_case_analysis 1 [get_ports test_mode]
# scan_en is high: the flops shift through their scan inputs
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/shift_ports.sdc
source $constraints/tap.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
source $constraints/derates.sdc
