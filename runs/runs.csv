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
r05,,hpcd_slice,2,clock tree and repair,31244,4340.0,141.6 x 69.4,55.8,+28.7,0,+10.1,,,estimated parasitics; both modes at both corners
r05,,hpcd_slice,2,global route and repair,31575,4367.5,141.6 x 69.4,56.1,+20.7,0,+10.3,0,,global-route parasitics
r05,,hpcd_slice,2,detailed route and fill,31958,4398.7,141.6 x 69.4,56.4,+26.0,0,+12.1,0,0,extracted; 222888 um of wire
r05,,hpcd_xbar,2,clock tree and repair,13881,2276.2,31.1 x 149.9,54.3,+36.7,0,+10.0,,,estimated parasitics; both modes at both corners
r05,,hpcd_xbar,2,global route and repair,14083,2304.7,31.1 x 149.9,55.0,+28.5,0,+10.1,0,,global-route parasitics
r05,,hpcd_xbar,2,detailed route and fill,14279,2319.3,31.1 x 149.9,55.3,+36.0,0,+10.1,0,0,extracted; 71596 um of wire
r05,,hpcd_top,2,clock tree and repair,15789,2540.6,350.5 x 175.2,77.4,+12.5,0,+10.0,,,estimated parasitics; partitions by their routed views
r05,,hpcd_top,2,global route and repair,19129,2860.2,350.5 x 175.2,77.9,+16.0,0,+13.6,0,,global-route parasitics
r05,,hpcd_top,2,detailed route and fill,19284,2873.0,350.5 x 175.2,78.0,+14.8,0,+16.1,0,0,extracted; 241298 um of wire
r05,,hpcd_slice,2,sign-off slack electrical clocks,31958,4398.7,141.6 x 69.4,56.4,+32.4,0,+10.7,0,0,signoff --only slack,electrical,clocks: pass
r05,,hpcd_xbar,2,sign-off slack electrical clocks,14279,2319.3,31.1 x 149.9,55.3,+41.6,0,+9.7,0,0,signoff --only slack,electrical,clocks: pass
r05,,hpcd_top,2,sign-off slack electrical clocks,19284,2873.0,350.5 x 175.2,78.0,+30.5,0,+15.6,0,0,signoff --only slack,electrical,clocks: pass; partitions by their views
r06,294145b,hpcd_slice,2,whole sign-off run,32246,4398.7,141.6 x 69.4,56.7,+32.4,0,+10.7,0,0,26 checks pass; ir 1.07%/1.21% of 0.75%; record had no csv
r07,2670db9,hpcd_slice,2,global route and repair,31782,4406.6,141.6 x 69.4,56.5,+26.6,0,+10.0,47,,M5 straps at 2.7 um and SRAM straps at 1.08 um; overflow before repair
r07,2670db9,hpcd_slice,2,detailed route and fill,32198,4438.7,141.6 x 69.4,56.9,+38.8,0,+13.2,0,0,extracted
r07,1517905,hpcd_slice,2,whole sign-off run,32198,4438.7,141.6 x 69.4,56.9,+50.3,0,+12.8,0,0,SIGNOFF PASS (27 checks); IR 0.42% VDD and 0.34% VSS
r07,5d5aa98,hpcd_xbar,2,whole sign-off run,14279,2319.3,31.1 x 149.9,55.3,+41.6,0,+9.7,0,0,SIGNOFF PASS (26 checks); IR 0.17% VDD and 0.17% VSS
r07,0ad5e09,hpcd_top,2,global route and repair,20090,2947.6,350.5 x 175.2,78.1,+34.4,0,+11.8,9,,M7 and M8/M9 mesh at 5.4 um; overflow before repair
r07,0ad5e09,hpcd_top,2,detailed route and fill,20090,2947.6,350.5 x 175.2,78.1,+57.6,0,+11.5,0,0,extracted; partitions by their routed views
r07,0ad5e09,hpcd_top,2,sign-off power and IR,20090,2947.6,350.5 x 175.2,78.1,,,,,,fed at micro-bumps; 180.3 mW; IR 2.16% VDD and 2.00% VSS
r08,a82602e,hpcd_top,2,detailed route and fill,19950,2929.9,350.5 x 175.2,78.1,+45.1,0,+11.0,0,0,reset bypass kept in its own cell; overflow 6 before repair
r08,638d55a,hpcd_slice,2,whole sign-off run,32198,4438.7,141.6 x 69.4,56.9,+50.3,0,+12.8,0,0,SIGNOFF PASS (27 checks) on the GDS merged again
r08,a82602e,hpcd_top,2,whole sign-off run,19950,2929.9,350.5 x 175.2,78.1,+50.5,0,+11.2,0,0,27 pass; levels fail (partition runs not current); mutants open 24 of 30; DRC and LVS pass
r08,794a346,hpcd_xbar,2,whole sign-off run,14279,2319.3,31.1 x 149.9,55.3,+41.6,0,+9.7,0,0,SIGNOFF PASS (26 checks) on the frozen RTL
r09,fcc2aa3,hpcd_slice,2,detailed route and fill,32198,4438.7,141.6 x 69.4,56.9,+38.8,0,+13.2,0,0,rebuilt into a new build folder; the layout of r08
r09,fcc2aa3,hpcd_xbar,2,whole sign-off run,14279,2319.3,31.1 x 149.9,55.3,+41.6,0,+9.7,0,0,SIGNOFF PASS; die 4652.8 um2; mutants 27 of 30
r09,fcc2aa3,hpcd_top,2,detailed route and fill,19950,2929.9,350.5 x 175.2,78.1,+45.1,0,+11.0,0,0,rebuilt; the layout of r08
r09,3784fed,hpcd_slice,2,whole sign-off run,31940,4388.5,141.6 x 69.4,56.3,+52.0,0,+13.4,0,0,SRAM clocks on BUFx12f; 28 pass; electrical fails (12 scan-enable pins at 0.328 ns); IR 0.43% and 0.39%; die 9828.5 um2
r09,7585e24,hpcd_top,2,power and IR only,19358,2890.6,350.5 x 175.2,78.0,+51.6,0,+12.7,0,0,slices at 39.9 mW each by a scratch configuration; IR 2.16% VDD and 2.00% VSS; worst at the slices' load points
r09,eb6798b,hpcd_slice,2,electrical and slack only,32039,4397.8,141.6 x 69.4,56.4,+39.1,0,+13.8,0,0,scan enable repaired with its constant released; electrical and slack pass
r10,16899ae,hpcd_slice,2,whole sign-off run,32039,4397.8,141.6 x 69.4,56.4,+44.4,0,+13.6,0,0,make signoff from a clean checkout; SIGNOFF PASS (28 checks); IR 0.43% and 0.39%
r10,16899ae,hpcd_xbar,2,whole sign-off run,14279,2319.3,31.1 x 149.9,55.3,+41.6,0,+9.7,0,0,make signoff from a clean checkout; SIGNOFF PASS (27 checks); IR 0.17% and 0.17%
r10,16899ae,hpcd_top,2,whole sign-off run,19387,2890.0,350.5 x 175.2,78.0,+38.5,0,+12.5,0,0,make signoff from a clean checkout; SIGNOFF OPEN (28 pass; mutants 25 of 30); IR 2.15% and 1.99%; own checks pass; flat +24.3 / +9.0 ps
r11,f26cceb,hpcd_slice,2,release sign-off run,32039,4397.8,141.6 x 69.4,56.4,+44.4,0,+13.6,0,0,release 1.0 from a clean checkout; SIGNOFF PASS at the release bars (29 checks); layout equal to r10's
r11,f26cceb,hpcd_xbar,2,release sign-off run,14279,2319.3,31.1 x 149.9,55.3,+41.6,0,+9.7,0,0,release 1.0 from a clean checkout; SIGNOFF PASS at the release bars (28 checks); layout equal to r10's
r11,f26cceb,hpcd_top,2,release sign-off run,19387,2890.0,350.5 x 175.2,78.0,+38.5,0,+12.5,0,0,release 1.0 from a clean checkout; SIGNOFF FAIL at the release bars on mutants alone (25 of 30); own checks pass; hand-off flat +24.3 / +9.0 ps
r13,abb2678,hpcd_slice,2,whole sign-off run,32241,4424.3,141.6 x 69.4,56.7,+48.6,0,+7.3,0,0,base 1.1 with 300 spare cells; SIGNOFF PASS (29 checks); IR 0.42% and 0.38%
r13,abb2678,hpcd_xbar,2,whole sign-off run,14325,2325.1,31.1 x 149.9,55.4,+35.9,0,+8.8,0,0,base 1.1 with 160 spare cells; every check passes but record (wire length +2.1%); IR 0.16% and 0.15%
r13,abb2678,hpcd_top,2,whole sign-off run,20809,3010.5,350.5 x 175.2,78.2,+72.6,0,+8.1,0,0,base 1.1 with 300 spare cells; record (area and setup) and levels fail; mutants open (25 of 30); IR 2.16% and 2.00%
r13,398ff65,hpcd_top_eco,2,late change on spare cells,20809,3010.5,350.5 x 175.2,78.2,+55.7,0,+11.0,0,0,86 spares taken and 8 pins cut; 152 nets rerouted with no violation; new paths +148.4 / +67.5 ps; frozen equiv rtl crossings routing lvs drc pass
r14,1e8542b,hpcd_slice,2,whole sign-off run,32241,4424.3,141.6 x 69.4,56.7,+48.6,0,+7.3,0,0,release 1.1 from a clean checkout with make signoff; SIGNOFF PASS (27 checks; lock not judged in the clone); IR 0.42% and 0.38%
r14,1e8542b,hpcd_xbar,2,whole sign-off run,14325,2325.1,31.1 x 149.9,55.4,+35.9,0,+8.8,0,0,release 1.1 from a clean checkout with make signoff; SIGNOFF PASS (26 checks); IR 0.16% and 0.15%
r14,1e8542b,hpcd_top,2,whole sign-off run,20809,3010.5,350.5 x 175.2,78.2,+72.6,0,+8.1,0,0,base top of release 1.1; SIGNOFF OPEN (27 pass; mutants 25 of 30 under a tool: row); IR 2.16% and 2.00%
r14,1e8542b,hpcd_top_eco,2,whole sign-off run,20809,3010.5,350.5 x 175.2,78.2,+73.5,0,+6.9,0,0,changed top of release 1.1; SIGNOFF OPEN (28 pass; mutants 25 of 30 under a tool: row); frozen base; IR sum 2.58% and 2.38%; own checks pass with dac6c06's chain table; hand-off flat +25.7 / +9.9 ps
r15,0c6aaa0,hpcd_slice,2,whole sign-off run,32241,4424.3,141.6 x 69.4,56.7,+48.6,0,+7.3,0,0,release 1.2 from a clean checkout with make signoff; SIGNOFF PASS (27 checks); layout equal to r14's; IR 0.42% and 0.38%
r15,0c6aaa0,hpcd_xbar,2,whole sign-off run,14325,2325.1,31.1 x 149.9,55.4,+35.9,0,+8.8,0,0,release 1.2 from a clean checkout with make signoff; SIGNOFF PASS (26 checks); layout equal to r14's; IR 0.16% and 0.15%
r15,0c6aaa0,hpcd_top,2,whole sign-off run,20166,2962.2,350.5 x 175.2,78.1,+99.0,0,+11.5,0,0,base top of release 1.2 with REVISION and STATUS in its RTL; SIGNOFF OPEN (27 pass; mutants 25 of 30 under a tool: row); IR 2.16% and 2.00%; own checks pass
r15,0c6aaa0,hpcd_slice,2,release sign-off run,32241,4424.3,141.6 x 69.4,56.7,+48.6,0,+7.3,0,0,release 1.2 at the release bars from the same build; SIGNOFF PASS (28 checks; record within 2% of the run before)
r15,0c6aaa0,hpcd_xbar,2,release sign-off run,14325,2325.1,31.1 x 149.9,55.4,+35.9,0,+8.8,0,0,release 1.2 at the release bars from the same build; SIGNOFF PASS (27 checks)
r15,0c6aaa0,hpcd_top,2,release sign-off run,20166,2962.2,350.5 x 175.2,78.1,+99.0,0,+11.5,0,0,release 1.2 at the release bars; SIGNOFF FAIL on mutants alone (25 of 30 under a tool: row); hand-off flat +25.7 / +10.2 ps and port margin +7.9 ps
r16,abd1923,hpcd_slice,2,whole sign-off run,32516,4451.8,141.5 x 69.1,57.3,+56.0,0,+11.5,0,0,SRAM port clocks gated by their enables; SIGNOFF FAIL on record alone (power and wire length moved); power 27.91 mW (39.90); IR 0.16% and 0.16%
r16,abd1923,hpcd_xbar,2,whole sign-off run,14325,2325.1,31.1 x 149.9,55.4,+35.9,0,+8.8,0,0,run list at +revision=13; SIGNOFF PASS (28 checks); layout equal to r15's; power 3.01 mW
r16,abd1923,hpcd_top,2,whole sign-off run,21810,3111.5,350.5 x 175.2,78.0,+32.1,0,+12.2,0,0,top around the gated slices; SIGNOFF FAIL on levels and record (slice's verdict; power moved); mutants 25 of 30 under a tool: row; power 132.54 mW (179.92); IR 1.50% and 1.44%
r17,9281d8e,hpcd_slice,2,whole sign-off run,32516,4451.8,141.5 x 69.1,57.3,+56.0,0,+11.5,0,0,release 1.3 from a clean checkout with make signoff; SIGNOFF PASS (27 checks); layout equal to r16's; power 27.91 mW; IR 0.16% and 0.16%
r17,9281d8e,hpcd_xbar,2,whole sign-off run,14325,2325.1,31.1 x 149.9,55.4,+35.9,0,+8.8,0,0,release 1.3 from a clean checkout with make signoff; SIGNOFF PASS (26 checks); layout equal to r15's; power 3.01 mW
r17,9281d8e,hpcd_top,2,whole sign-off run,21810,3111.5,350.5 x 175.2,78.0,+32.1,0,+12.2,0,0,top of release 1.3; SIGNOFF OPEN (27 pass; mutants 25 of 30 under a tool: row); power 132.54 mW; IR 1.50% and 1.44%; own checks pass
r17,9281d8e,hpcd_slice,2,release sign-off run,32516,4451.8,141.5 x 69.1,57.3,+56.0,0,+11.5,0,0,release 1.3 at the release bars from the same build; SIGNOFF PASS (28 checks; record within 2% of the run before)
r17,9281d8e,hpcd_xbar,2,release sign-off run,14325,2325.1,31.1 x 149.9,55.4,+35.9,0,+8.8,0,0,release 1.3 at the release bars from the same build; SIGNOFF PASS (27 checks)
r17,9281d8e,hpcd_top,2,release sign-off run,21810,3111.5,350.5 x 175.2,78.0,+32.1,0,+12.2,0,0,release 1.3 at the release bars; SIGNOFF FAIL on mutants alone (25 of 30 under a tool: row); hand-off flat +25.7 / +10.2 ps and port margin +9.0 ps
r18,0501f02,hpcd_slice,2,routed (working build),32191,,141.5 x 69.1,,+46.6,0,+12.3,0,,RTL of release 1.3 at 0.8696 ns; router's figures; outline still from the cell area
r18,0501f02,hpcd_xbar,2,routed (working build),15041,,31.1 x 149.9,56.7,+22.7,0,+10.1,0,,RTL of release 1.3 at 0.8696 ns; router's figures
r18,0501f02,hpcd_top,2,global route (working build),20796,,350.5 x 175.2,,-38.6,,+11.1,,not routed,stopped by the routing gate: scan_in into slice 2's chains -38.6 ps and in_valid into word_data +0.2 ps
r18,d075a3f,hpcd_top,2,routed (working build),,,350.5 x 175.2,,+64.1,0,+7.7,0,,reset copies and scan exception; sign-off slack check; hold below r17's +12.2 ps
r18,9e50211,hpcd_top,2,routed (working build),23311,,350.5 x 175.2,,+46.4,0,+18.4,0,,hold repaired to 16 ps; sign-off slack check
r18,2f9656f,hpcd_xbar,2,routed (working build),17148,,31.1 x 149.9,60.5,+49.4,0,+9.8,0,,X1; starting utilization 52.64% against 50%; power 3.394 mW against 3.32; taken out
r18,3d7cd3d,hpcd_slice,2,routed (working build),32259,,141.5 x 69.1,57.1,,,,0,,A; starting utilization 53.86% against 52%; taken out; router +8.3 ps with egr_* at 0.7 ns
r18,cce2ecc,hpcd_xbar,2,routed (working build),14778,,31.1 x 149.9,56.4,+31.1,0,+11.1,0,,history ids gated in groups; power 2.824 mW; mutants 24 of 30 (26 needed); taken out
r18,53b73d8,hpcd_xbar,2,routed (working build),14729,2350.7,31.1 x 149.9,56.0,+40.5,0,+10.7,0,,tree without timing-driven buffers; power 3.220 mW; mutants 26 of 30
r19,4eeca95,hpcd_slice,2,whole sign-off run,32677,4469.1,141.5 x 69.1,57.5,+28.2,0,+12.1,0,0,first release build of 1.4 at 0.8696 ns; SIGNOFF PASS (28 checks); power 29.09 mW; IR 0.20% and 0.21%
r19,4eeca95,hpcd_xbar,2,whole sign-off run,14729,2350.7,31.1 x 149.9,56.0,+40.5,0,+10.7,0,0,SIGNOFF PASS (27 checks); power 3.22 mW; mutants 26 of 30
r19,4eeca95,hpcd_top,2,whole sign-off run,23106,3170.3,350.5 x 175.2,78.1,+89.7,0,+18.9,0,0,SIGNOFF FAIL on crossings (scan inputs unlisted) with mutants open; own scan check failed on the specification's chain lengths; stopped before the release bars
r20,08543a4,hpcd_slice,2,whole sign-off run,32677,4469.1,141.5 x 69.1,57.5,+28.2,0,+12.1,0,0,second release build of 1.4; SIGNOFF PASS (28 checks); layout equal to r19's
r20,08543a4,hpcd_xbar,2,whole sign-off run,14729,2350.7,31.1 x 149.9,56.0,+40.5,0,+10.7,0,0,SIGNOFF PASS (27 checks); layout equal to r19's
r20,08543a4,hpcd_top,2,whole sign-off run,23106,3170.3,350.5 x 175.2,78.1,+89.7,0,+18.9,0,0,SIGNOFF OPEN (28 pass; mutants 25 of 30 under a tool: row); own checks pass; 35 west-edge pins moved from r17's places; stopped in the release runs
r21,0894732,hpcd_slice,2,whole sign-off run,32677,4469.1,141.5 x 69.1,57.5,+28.2,0,+12.1,0,0,release 1.4 from a clean clone beside the project's checkout; SIGNOFF PASS (28 checks); power 29.09 mW; IR 0.20% and 0.21%
r21,0894732,hpcd_xbar,2,whole sign-off run,14729,2350.7,31.1 x 149.9,56.0,+40.5,0,+10.7,0,0,SIGNOFF PASS (27 checks); power 3.22 mW; tree without timing-driven buffers
r21,0894732,hpcd_top,2,whole sign-off run,24190,3264.7,350.5 x 175.2,78.3,+83.5,0,+18.5,0,0,SIGNOFF OPEN (28 pass; mutants 25 of 30 under a tool: row); power 138.98 mW; IR 1.56% and 1.50%; own checks pass; every pin at r17's place
r21,0894732,hpcd_slice,2,release sign-off run,32677,4469.1,141.5 x 69.1,57.5,+28.2,0,+12.1,0,0,release 1.4 at the release bars from the same build; SIGNOFF PASS (29 checks)
r21,0894732,hpcd_xbar,2,release sign-off run,14729,2350.7,31.1 x 149.9,56.0,+40.5,0,+10.7,0,0,release 1.4 at the release bars from the same build; SIGNOFF PASS (28 checks)
r21,0894732,hpcd_top,2,release sign-off run,24190,3264.7,350.5 x 175.2,78.3,+83.5,0,+18.5,0,0,release 1.4 at the release bars; SIGNOFF FAIL on mutants alone (25 of 30 under a tool: row); hand-off flat +27.6 / +11.4 ps and port margin +3.6 ps; at 0.941 ns +99.0 / +11.4 / +8.4 ps
r22,d0d87be,hpcd_slice,2,whole sign-off run,32677,4469.1,141.5 x 69.1,57.5,+28.2,0,+12.1,0,0,release 1.4.1 from a clean clone beside the project's checkout; release 1.4's inputs and layout; SIGNOFF PASS (28 checks); power 29.09 mW
r22,d0d87be,hpcd_xbar,2,whole sign-off run,14729,2350.7,31.1 x 149.9,56.0,+40.5,0,+10.7,0,0,release 1.4's inputs and layout; SIGNOFF PASS (27 checks); power 3.22 mW
r22,d0d87be,hpcd_top,2,whole sign-off run,22714,3114.6,350.5 x 175.2,78.0,+65.0,0,+18.6,0,0,ring node and crossing mended; SIGNOFF OPEN (28 pass; mutants 25 of 30 under a tool: row); power 138.31 mW; IR 1.56% and 1.50%; own checks pass (survivor 26's proof undecided at 300 s)
r22,d0d87be,hpcd_slice,2,release sign-off run,32677,4469.1,141.5 x 69.1,57.5,+28.2,0,+12.1,0,0,release 1.4.1 at the release bars; SIGNOFF PASS (29 checks)
r22,d0d87be,hpcd_xbar,2,release sign-off run,14729,2350.7,31.1 x 149.9,56.0,+40.5,0,+10.7,0,0,release 1.4.1 at the release bars; SIGNOFF PASS (28 checks)
r22,d0d87be,hpcd_top,2,release sign-off run,22714,3114.6,350.5 x 175.2,78.0,+65.0,0,+18.6,0,0,release 1.4.1 at the release bars; SIGNOFF FAIL on mutants alone (25 of 30 under a tool: row); hand-off flat +31.4 / +11.4 ps and port margin +2.9 ps; at 0.941 ns +102.8 / +11.4 / +6.4 ps
r23,156aaa9,hpcd_slice,2,whole sign-off run,32677,4469.1,141.5 x 69.1,57.5,+28.2,0,+12.1,0,0,release 1.4.1 from a clean clone beside the project's checkout; release 1.4's inputs and layout; SIGNOFF PASS (28 checks); power 29.09 mW
r23,156aaa9,hpcd_xbar,2,whole sign-off run,14729,2350.7,31.1 x 149.9,56.0,+40.5,0,+10.7,0,0,release 1.4's inputs and layout; SIGNOFF PASS (27 checks); power 3.22 mW
r23,156aaa9,hpcd_top,2,whole sign-off run,22440,3108.6,350.5 x 175.2,78.0,+83.4,0,+18.9,0,0,tagged crossings; SIGNOFF PASS (29 checks; mutants 26 of 30); power 138.26 mW; IR 1.56% and 1.50%; own scan check failed on the specification's ring chain length (148 against 149), mended in 0e423b7
r23,156aaa9,hpcd_slice,2,release sign-off run,32677,4469.1,141.5 x 69.1,57.5,+28.2,0,+12.1,0,0,release 1.4.1 at the release bars; SIGNOFF PASS (29 checks)
r23,156aaa9,hpcd_xbar,2,release sign-off run,14729,2350.7,31.1 x 149.9,56.0,+40.5,0,+10.7,0,0,release 1.4.1 at the release bars; SIGNOFF PASS (28 checks)
r23,156aaa9,hpcd_top,2,release sign-off run,22440,3108.6,350.5 x 175.2,78.0,+83.4,0,+18.9,0,0,release 1.4.1 at the release bars; SIGNOFF PASS (30 checks); hand-off flat +31.4 / +11.4 ps and port margin +6.2 ps; at 0.941 ns +102.8 / +11.4 / +8.1 ps
