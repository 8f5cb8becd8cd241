# Clocks of the top, in ps
#
# clk is the core clock and pclk the APB clock. tck runs the TAP in every mode. scan_clk is the
# tester's clock: in shift it reaches the core through the shift gate of the clock controller,
# and in all of test mode it clocks the APB domain. The mode file says which ones exist.

foreach {name period} $mode_clocks {
  create_clock -name $name -period $period [get_ports $name]
  set_clock_uncertainty -setup 21 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}
