run,commit,level,decoders,stage,cells,area_um2,die_um,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
r01,f012257,hpcd_slice,3,synthesis,31954,,,,,,,,,registers kept; first count
r01,f012257,hpcd_xbar,3,synthesis,14646,,,,,,,,,registers kept; first count
r01,f5c2313,hpcd_top,3,synthesis,9717,,,,,,,,,partitions as black boxes
r02,f012257,hpcd_slice,3,global placement,31954,,147.8 x 72.1,53.8,+74.9,0,not timed,0.099,not routed,ideal clocks; estimated parasitics
r02,f012257,hpcd_xbar,3,global placement,14646,,37.7 x 144.7,51.2,+57.0,0,not timed,0.099,not routed,ideal clocks; estimated parasitics
r03,240ea37,hpcd_slice,2,synthesis,28150,4585.6,,,,,,,,decoder count 2
r03,240ea37,hpcd_xbar,2,synthesis,12425,1882.7,,,,,,,,decoder count 2
r03,240ea37,hpcd_top,2,synthesis,9710,1623.6,,,,,,,,partitions as black boxes
r04,6283bcb,hpcd_slice,2,global placement and repair,29470,,141.6 x 69.4,53.3,+44.4,0,not timed,0.099,not routed,ideal clocks; estimated parasitics; trial global route with no overflow (118% locally at the middle SRAM pin channel)
r04,6283bcb,hpcd_xbar,2,global placement and repair,13026,,31.1 x 149.9,51.1,+40.9,0,not timed,0.099,not routed,ideal clocks; estimated parasitics; trial global route with no overflow
r04,6283bcb,hpcd_top,2,global placement and repair,15922,,350.5 x 175.2,77.8,+62.9,0,not timed,0.100,not routed,top's own cells on partition views from placed partitions; trial global route with no overflow
