# Port budgets of the lanes, events, MBIST and scan pins, against the mean clock arrival
#
# Every engine pin is driven or captured by a register of the top that stands in the channel
# next to the engine. A budget of 180 ps (a quarter of the period) covers that register's
# clock-to-output and setup, about 60 um of lane wire with one repeater, and the top's own skew
# against the engine's registers. The derivation is given in the integration notes.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

set lane_inputs [get_ports {ing_valid ing_data* ing_set ing_pos* ing_word* ing_crc* ing_owner* job_valid job_op* job_set job_rows* job_owner* job_coef* egr_ready mbist_start rst_n scan_in*}]
set lane_outputs [get_ports {ing_ready job_ready egr_valid egr_data* egr_set egr_row* egr_word* egr_half egr_last evt_* mbist_done mbist_fail mbist_fail_* scan_out*}]

set_input_delay {*}$outside -max $port_budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $port_budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
