# TAP on tck: TMS and TDI are captured on the rising edge with 10 ns of input delay

set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]

# TDO changes on the falling edge, and the tester strobes it on the next falling edge, one full
# period after launch, so its 10 ns budget counts against the falling edge.
set_output_delay {*}$outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tdo]
