# Scan data pins for layout, where scan_en is free: against the core clock at the initiator's budget

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 286 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 286 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
