run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
m2l_tile-place-01,m2l_tile,place,1.8,0.0,-0.5,0,not routed,4277.8,31224,8fff766
m2l_top-place-01,m2l_top,place,-352.7,-265166.1,not run,not run,not routed,not run,not run,09fc66f
m2l_tile-place-02,m2l_tile,place,4.4,0.0,-0.5,0,not routed,4267.3,31131,6b37910
m2l_top-place-02,m2l_top,place,1.3,0.0,-10.2,757 after 3 iterations,not routed,not run,not run,6b37910
m2l_tile-place-03,m2l_tile,place,4.4,0.0,-0.5,0,not routed,4267.3,31131,6596355
m2l_top-place-03,m2l_top,place,0.7,0.0,-10.2,606 after 5 iterations,not routed,7049.6,48588,6596355
m2l_top-place-04,m2l_top,place,0.5,0.0,-10.2,0 after 5 iterations,not routed,6953.7,47476,f9105e6
m2l_tile-route-01,m2l_tile,routed (sign-off run),-19.5,-194.3,-16.7,0,0,4446.0,32529,cf5320b
m2l_tile-route-02,m2l_tile,routed (sign-off PASS),20.8,0.0,7.0,0,0,4296.3,31505,d6f8826
m2l_top-route-01,m2l_top,global route (stopped in detailed routing),-115.6,not run,3.0,0,not routed,not run,not run,cf5320b
m2l_top-route-02,m2l_top,routed (sign-off run),5.8,0.0,-1.5,0,0,7421.8,51443,b3b2c65
m2l_tile-route-03,m2l_tile,routed from a clean checkout (sign-off PASS),20.8,0.0,7.0,0,0,4296.3,31505,e303d08
m2l_top-route-03,m2l_top,routed (partial sign-off run),1.9,0.0,1.4,0,not run,not run,not run,dd04913
m2l_top-route-04,m2l_top,routed from a clean checkout (sign-off OPEN: slack, clocks),0.9,0.0,-0.4,0,0,7440.6,51698,e303d08
m2l_top-route-05,m2l_top,routed with the ring trunk and the Vt-swap ECO (sign-off PASS),1.7,0.0,5.3,0,0,7438.3,51645,f6db10a
m2l_tile-route-04,m2l_tile,routed from a clean checkout (sign-off PASS),20.8,0.0,7.0,0,0,4296.3,31505,986f6dc
m2l_top-route-06,m2l_top,routed from a clean checkout (sign-off PASS),1.7,0.0,5.3,0,0,7438.3,51645,986f6dc
m2l_top-route-07,m2l_top,routed with gate nets and the cell ECO (sign-off FAIL on hold),10.2,0.0,-6.4,0,0,7509.3,52516,bdf64c5
m2l_top-eco-02,m2l_top,cell ECO on the routed top of route-07 (sign-off PASS; flat +7.1/+4.3 ps),8.3,0.0,9.1,0,0,7575.5,53424,8be4957
m2l_tile-route-05,m2l_tile,routed from a clean checkout (sign-off PASS),20.8,0.0,7.0,0,0,4296.3,31505,65f213c
m2l_top-route-08,m2l_top,routed from a clean checkout with the cell ECO (sign-off PASS),14.1,0.0,8.9,0,0,7575.7,53426,65f213c
m2l_tile-vt-01,m2l_tile,Vt recovery of route-05 (sign-off PASS),6.5,0.0,7.0,0,0,4296.3,31505,23f1cab
m2l_top-vt-01,m2l_top,Vt recovery of route-08 (sign-off PASS; flat setup -13.5 ps into tiles),11.0,0.0,8.9,0,0,7575.7,53426,23f1cab
m2l_top-vt-02,m2l_top,Vt recovery of route-08 with tile paths kept (sign-off PASS; flat +9.1/+7.7 ps),11.0,0.0,8.9,0,0,7575.7,53426,4183588
m2l_tile-route-06,m2l_tile,routed with the repaired top's bench (sign-off PASS),20.8,0.0,7.0,0,0,4296.3,31505,0eea62e
m2l_top-route-09,m2l_top,routed with the compute-reset and frame-swap repair (sign-off PASS; flat +15.7/+7.7 ps),15.7,0.0,9.9,0,0,7528.2,52905,0eea62e
m2l_tile-vt-02,m2l_tile,Vt recovery of route-06 (sign-off PASS),6.5,0.0,7.0,0,0,4296.3,31505,03f4a6e
m2l_top-vt-03,m2l_top,Vt recovery of route-09 (sign-off PASS; flat not run),11.0,0.0,9.7,0,0,7528.2,52905,dca646c
m2l_tile-route-07,m2l_tile,routed from an empty build folder (sign-off PASS; same as route-06),20.8,0.0,7.0,0,0,4296.3,31505,1b4f923
m2l_top-route-10,m2l_top,routed from an empty build folder (sign-off PASS; same as route-09; flat +15.7/+7.7 ps),15.7,0.0,9.9,0,0,7528.2,52905,1b4f923
m2l_tile-vt-03,m2l_tile,Vt recovery of route-07 (sign-off PASS),6.5,0.0,7.0,0,0,4296.3,31505,1b4f923
m2l_top-vt-04,m2l_top,Vt recovery of route-10 (sign-off PASS; flat +9.2/+7.7 ps),11.0,0.0,9.7,0,0,7528.2,52905,1b4f923
