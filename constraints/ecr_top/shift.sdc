# Top, scan shift at 200 MHz: scan_clk clocks the core and the APB domain, the TAP keeps tck, and clk
# runs the clock controller, which counts the capture pulses on it

set mode_clocks {scan_clk 5000 tck 20000 clk 714}
set crossing_pairs {scan_clk tck tck scan_clk}
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# test_mode is static: on throughout test
set_case_analysis 1 [get_ports test_mode]
# scan_en is high: the flops shift through their scan inputs
set_case_analysis 1 [get_ports scan_en]
# The APB domain runs on scan_clk in test mode, and the chip holds pclk low through scan test.
set_case_analysis 0 [get_ports pclk]
# With scan_en high, capture_enable is cleared two clk edges after the synchronizer and the
# capture gate stays shut (unit test of the clock controller), so clk reaches the clock
# controller alone and not the core.
set_case_analysis 0 [get_pins {u_clock_ctrl.u_capture_gate.u_icg/ENA}]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/shift_ports.sdc
source $constraints/tap.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
source $constraints/derates.sdc
