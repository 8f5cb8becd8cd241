name,figure,value
ecr_engine,bench_byte_columns,32
ecr_engine,bench_request_occupancy_pct,46
ecr_engine,bench_segment_cycles,108
ecr_engine,cell_area_um2,8974.3
ecr_engine,core_area_um2,23298.8
ecr_engine,die_area_um2,23328
ecr_engine,excepted_endpoints,0
ecr_engine,exceptions,8
ecr_engine,hold_slack_ns,0.008586
ecr_engine,period_ns,0.714
ecr_engine,power_mw,68.5216
ecr_engine,segment_cost,3456
ecr_engine,setup_slack_ns,0.036998
ecr_engine,synth_cells,53314
ecr_engine,timed_endpoints,85376
ecr_engine,wire_length_um,548308
