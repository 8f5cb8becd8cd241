# Shift: every data pin but the TAP's is timed from the tester at 200 MHz

set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {desc_valid desc_data* sreq_ready scpl_valid scpl_data* sdat_valid sdat_data* sdat_tag* sdat_beat sdat_crc* rdat_ready paddr* psel penable pwrite pwdata* scan_in*}]
set shift_outputs [get_ports {desc_ready sreq_valid sreq_data* sdat_ready rdat_valid rdat_data* rdat_info* prdata* pready pslverr scan_out*}]

set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
