# Shard completions and shard data: the transport is far away

set outside [at_mean_arrival clk]
set transport_inputs [get_ports {scpl_valid scpl_data* sdat_valid sdat_data* sdat_tag* sdat_beat sdat_crc*}]
set transport_outputs [get_ports {sdat_ready}]

set_input_delay {*}$outside -max 393 $transport_inputs
set_input_delay {*}$outside -min 0 $transport_inputs
set_output_delay {*}$outside -max 393 $transport_outputs
set_output_delay {*}$outside -min 0 $transport_outputs
