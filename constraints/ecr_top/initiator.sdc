# Parent descriptors and shard requests: the initiator core sits next to the block

set outside [at_mean_arrival clk]
set initiator_inputs [get_ports {desc_valid desc_data* sreq_ready}]
set initiator_outputs [get_ports {desc_ready sreq_valid sreq_data*}]

set_input_delay {*}$outside -max 286 $initiator_inputs
set_input_delay {*}$outside -min 0 $initiator_inputs
set_output_delay {*}$outside -max 286 $initiator_outputs
set_output_delay {*}$outside -min 0 $initiator_outputs
