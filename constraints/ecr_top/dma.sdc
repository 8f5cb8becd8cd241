# Reconstructed data out to the DMA engine

set outside [at_mean_arrival clk]
set dma_inputs [get_ports {rdat_ready}]
set dma_outputs [get_ports {rdat_valid rdat_data* rdat_info*}]

set_input_delay {*}$outside -max 321 $dma_inputs
set_input_delay {*}$outside -min 0 $dma_inputs
set_output_delay {*}$outside -max 321 $dma_outputs
set_output_delay {*}$outside -min 0 $dma_outputs
