# Reset pins
#
# Each reset asserts at once through the AND gate of its synchronizer and is released by the
# synchronizer's second stage. The pin itself is asynchronous, so it has no input delay. Its
# paths are bounded to two core periods: the logic behind it only needs the reset to arrive
# within the reset pulse, which lasts many cycles. Hold does not apply to an asynchronous pin.

set_max_delay 1428 -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
