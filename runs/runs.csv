run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
m2l_tile-place-01,m2l_tile,place,1.8,0.0,-0.5,0,0,4277.8,31224,8fff766
