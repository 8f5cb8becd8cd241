# Top, for layout: functional clocks with test_mode and scan_en left free and untimed, so that
# the shift paths get their hold repair too. Sign-off holds them by case analysis in each mode.

set mode_clocks {clk 714 pclk 5000 tck 20000 scan_clk 5000}
set apb_clock pclk
set crossing_pairs {clk pclk pclk clk clk tck tck clk clk scan_clk scan_clk clk}
set constraints [file dirname [info script]]

source $constraints/clocks.sdc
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
