# Reset pins
#
# rst_n and presetn reach only the first flops of their two-flop synchronizers, whose second flop
# drives the domain's synchronous reset; that is a register path of the reset's own clock and is
# timed as such. trst_n clears both flops of its synchronizer at once, and the second flop clears
# the TAP's registers and releases them on a tck edge, a path of tck timed by recovery and removal.
# The pin has no clock, so its path to the first flop is bounded on its own: to a
# quarter of its shortest pulse (4 clk, 1 pclk and 1 tck period; the pulses last at least 16 clk,
# 4 pclk and 4 tck cycles, Handloom-ECR integration notes, section Resets), with the clock
# latencies left out because the pin is not launched by any clock. Hold does not apply to an
# asynchronous pin.

# core reset pin to its two synchronizers: a quarter of its 16-cycle pulse
set_max_delay 2856 -ignore_clock_latency -from [get_ports rst_n]
# APB reset pin to its synchronizer: one pclk period of its 4-cycle pulse
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# TAP reset pin to its synchronizer's clear pins: one tck period of its 4-cycle pulse
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
# no hold check on asynchronous reset pins
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
