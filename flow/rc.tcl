# Wire values for the estimates: the platform's, with clock wires on M5
#
# The platform takes clock wires at the mean of all layers (51 ohm/um); the tree is built on
# M5 (19 ohm/um), so its latency estimate is held to that layer.

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
