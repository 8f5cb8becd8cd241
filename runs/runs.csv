run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
engine_place_1,ecr_engine,place,-2.4,-2.4,-9.0,,,8747.6,60904,scan flops and chains; ideal clocks; 5% OCV; 21 ps uncertainty; SS
