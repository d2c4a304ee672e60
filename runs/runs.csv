date,level,run,source,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,die_um,cell_area_um2,note
2026-12-25 20:37,ite_slice,first placement,working tree before 820ddc9 (64-bit digit),placement,-19.9,-77.7,-9.2,,,177.768 x 118.530,4817,slow setup and fast hold with estimated parasitics and ideal clocks
2026-12-25 21:05,ite_slice,floorplan trial global route,working tree before 820ddc9 (64-bit digit),global route (no clock tree),,,,0,,177.768 x 118.530,4817,layer usage 21 to 40%
2026-12-25 21:10,ite,first placement,working tree before db2fd3d on the 20:37 slice views,placement,39.6,0.0,-8.2,,,757.728 x 214.650,,slice paths counted through its placed views
2026-12-25 21:20,ite,floorplan trial global route,working tree before db2fd3d,global route (no clock tree),,,,15885,,757.728 x 214.650,,south band around the node cache; 80% horizontal
2026-12-25 22:14,ite_slice,CI placement,151062c,placement,-22.0,-156.5,-9.7,,,173.016 x 115.290,4264,32-bit digit; floorplan utilization 52.94%
2026-12-25 22:55,ite,placement,151062c and the slice reset bound of the next commit,placement,47.8,0.0,-7.9,,,738.720 x 211.410,6932,on the views of the CI slice placement of 151062c
