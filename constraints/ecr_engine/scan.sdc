# Scan pins in shift, and the lanes at the tester's budget

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

set shift_inputs [get_ports {ing_valid ing_data* ing_set ing_pos* ing_word* ing_crc* ing_owner* job_valid job_op* job_set job_rows* job_owner* job_coef* egr_ready mbist_start rst_n scan_in*}]
set shift_outputs [all_outputs]

set_input_delay {*}$outside -max $port_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max $port_budget $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
