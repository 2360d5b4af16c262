run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_place_1,uncommitted,place,-55.8,-2913.3,-1.7,,,9244.4
slice_place_2,uncommitted,place,-47.7,-5054.6,-1.5,,,9217.8
slice_place_3,uncommitted,place,-3.2,-11.7,-1.5,,,9217.7
