name,figure,value
ecr_engine,bench_byte_columns,32
ecr_engine,bench_request_occupancy_pct,46
ecr_engine,bench_segment_cycles,107
ecr_engine,cell_area_um2,9067.59
ecr_engine,core_area_um2,23298.8
ecr_engine,die_area_um2,23328
ecr_engine,excepted_endpoints,0
ecr_engine,exceptions,8
ecr_engine,hold_slack_ns,0.009476
ecr_engine,period_ns,0.714
ecr_engine,power_mw,69.9778
ecr_engine,segment_cost,3424
ecr_engine,setup_slack_ns,0.039712
ecr_engine,synth_cells,53345
ecr_engine,timed_endpoints,85376
ecr_engine,wire_length_um,517149
