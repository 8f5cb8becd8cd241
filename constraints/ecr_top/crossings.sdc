# Clock-domain crossings
#
# The APB registers reach the core, and the TAP reaches the MBIST controller, through two-flop
# synchronizers with a handshake for every multi-bit value, so no path between these clocks is
# a same-cycle path. Each is bounded by one core period, with the clock latencies left out, so
# that the handshake's data settles before its request is seen. Hold does not apply across.

foreach {from to} $crossing_pairs {
  # synchronized crossing: bounded by one core period
  set_max_delay 714 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # synchronized crossing: no hold across the clocks
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# The APB read data and response come straight from core-side registers, which the handshake
# holds stable while the APB side reads them. These paths end at the APB pins, so their bound
# is one core period inside the block on top of the pins' own 2.5 ns.
if {[info exists apb_clock] && [llength [get_clocks -quiet clk]]} {
  # held APB read data: one core period on top of the pins' budget
  set_max_delay 3214 -ignore_clock_latency -from [get_clocks clk] -to [get_ports {prdata* pready pslverr}]
}
