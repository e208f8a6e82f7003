run,netlist_cells,stage,placed_cells,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,result
place-1,39593,place,42179,14.6,0.0,,0.0998,,7465.4,54.9,5.2,fail: 8 unconstrained SI endpoints
place-2,39593,place,42179,11.7,0.0,-2.5,0.0998,,7465.5,54.9,5.2,pass
