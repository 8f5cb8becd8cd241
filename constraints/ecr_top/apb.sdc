# APB3, against the clock of the APB domain ($apb_clock: pclk, or scan_clk in test mode)

set outside [at_mean_arrival $apb_clock]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay {*}$outside -max 2500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 2500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs
