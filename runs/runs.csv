run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
01,place,-12.5,-20.8,7.7,0,0,16095,3ac56a0 with the flow before 5a95b37
02,place,-33.7,-428.6,7.7,0,0,16141,3ac56a0 with the flow before 5a95b37
03,place,4.4,0.0,12.0,0,0,16188,3ac56a0 with the flow before 5a95b37
04,place,-0.5,-0.5,8.7,0,0,16178,5a95b37
