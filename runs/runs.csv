run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
engine_place_1,ecr_engine,place,-2.4,-2.4,,,,8747.6,60904,first placement; ideal clocks
engine_flow_1,ecr_engine,place,-1.8,-29.0,,,,8773.8,60793,end latches at the scan_out pins; ideal clocks
engine_flow_1,ecr_engine,cts,14.5,0.0,7.8,,,9034.1,62887,port budgets at the mean clock arrival; repaired after the tree
engine_flow_1,ecr_engine,final,18.6,0.0,3.4,0,0,,,extracted; flow SDC (scan_en free); router violations 0
