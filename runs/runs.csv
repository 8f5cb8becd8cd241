run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
engine_place_1,ecr_engine,place,-2.4,-2.4,,,,8747.6,60904,first placement; ideal clocks
engine_flow_1,ecr_engine,place,-1.8,-29.0,,,,8773.8,60793,end latches at the scan_out pins; ideal clocks
engine_flow_1,ecr_engine,cts,14.5,0.0,7.8,,,9034.1,62887,port budgets at the mean clock arrival; repaired after the tree
engine_flow_1,ecr_engine,final,18.6,0.0,3.4,,0,,,extracted; layout SDC with scan_en free
engine_flow_2,ecr_engine,place,-16.5,-16.5,,,,8676.0,58313,RTL with 48-bit COEF jobs; one macro read path
engine_flow_2,ecr_engine,final,13.5,0.0,7.8,,0,8996.3,60961,extracted
engine_flow_3,ecr_engine,place,13.3,0.0,,,,8670.0,58286,pins packed at the ends of the north edge
engine_flow_3,ecr_engine,final,21.1,0.0,5.4,,0,8952.4,60468,extracted; floorplan check passed
top_place_1,ecr_top,place,-1391.2,-9188384.7,4.6,,,39634.7,264653,engines as hardened blocks; column 245 um; ideal clocks
