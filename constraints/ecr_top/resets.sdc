# Reset pins
#
# Each reset asserts at once through the AND gate of its synchronizer and is released by the
# synchronizer's second stage. The release is a register path of the reset's own clock and is
# timed as such. The assertion comes from a pin with no clock, and the logic behind it resets
# synchronously, so it only has to reach every register a few edges before the pulse ends. The
# pulses last at least 16 clk, 4 pclk and 4 tck cycles (Handloom-ECR integration notes, section Resets).
# Each assertion is bounded to a quarter of its pulse (4 clk, 1 pclk and 1 tck period), with
# the clock latencies left out because the pin is not launched by any clock. That leaves at
# least three edges of reset at every register. Hold does not apply to an asynchronous pin.

# core reset assertion: a quarter of its 16-cycle pulse
set_max_delay 2856 -ignore_clock_latency -from [get_ports rst_n]
# APB reset assertion: one pclk period of its 4-cycle pulse
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# TAP reset assertion: one tck period of its 4-cycle pulse
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
# no hold check on asynchronous reset pins
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
