# Scan data pins for layout, where scan_en is free: against the core clock at the initiator's budget

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 286 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 286 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan data moves only in shift, at 200 MHz from the tester, where sign-off times these pins against
# scan_clk in shift mode, with 2 ns of the 5 ns period outside. Here they stay on clk for the hold repair,
# and a maximum delay of the 3 ns left inside takes the place of the core period for setup, so that
# repair does not string buffers along the pins' paths to the far engines.
set_max_delay 3000 -from [get_ports scan_in*]
set_max_delay 3000 -to [get_ports scan_out*]
