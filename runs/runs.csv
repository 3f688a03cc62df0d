run,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,grade,commit,verdict
01,01_first_synthesis.rst,synthesis,2,,,,,33435,800,,
02,02_first_placement.rst,detailed placement,101.5,0,-7.7,0.0999,,37645,800,,
03,03_route.rst,detailed placement,118.8,0,-7.6,0.0999,,,800,,
03,03_route.rst,clock tree,109.8,0,10.0,,,38203,800,,
03,03_route.rst,routing,55.0,0,10.0,0,0,38270,800,,
04,04_route_repair.rst,detailed placement,96.5,0,-6.7,0.0995,,36877,800,,
04,04_route_repair.rst,clock tree,68.3,0,10.0,,,37468,800,,
04,04_route_repair.rst,routing,51.2,0,10.0,0,0,37584,800,,
05,05_latest_rtl.rst,synthesis,-7,,,,,32932,800,,
05,05_latest_rtl.rst,detailed placement,116.9,0,-7.6,0.0986,,36920,800,,
05,05_latest_rtl.rst,clock tree,122.2,0,10.0,,,37551,800,,
05,05_latest_rtl.rst,routing,127.6,0,10.0,0,0,37680,800,,
06,06_port_buffers.rst,sign-off of run 03 layout,92.8,,4.1,,,,800,,
06,06_port_buffers.rst,detailed placement,81.3,0,20.9,0.0995,,37272,800,,
06,06_port_buffers.rst,clock tree,53.2,0,10.0,,,37824,800,,
06,06_port_buffers.rst,routing,33.0,0,10.0,0,0,37942,800,,
07,07_size.rst,synthesis,,,,,,29226,800,,
07,07_size.rst,detailed placement,98.0,0,,,,,800,,
08,07_size.rst,detailed placement,52.8,0,,,,,800,,
09,09_first_routed_signoff.rst,routing,54.2,0,10.0,0,0,,800,,
09,09_first_routed_signoff.rst,sign-off by group,97.9,,1.4,,0,23462,800,,
09,09_first_routed_signoff.rst,routing with denser grid,-4.0,-4.0,19.9,0,0,,800,,
10,10_whole_signoff.rst,routing,-4.0,-4.0,19.9,0,0,,800,950ed08,
10,10_whole_signoff.rst,whole sign-off,66.0,0,16.5,,0,25192,800,950ed08,SIGNOFF PASS
11,11_hold_margin.rst,whole sign-off,53.0,0,7.6,,0,23757,800,,SIGNOFF FAIL
12,12_eco_signoff.rst,routed repair,40.8,0,5.4,,0,,800,1fea105,
12,12_eco_signoff.rst,whole sign-off,57.6,0,7.6,,0,23757,800,1fea105,SIGNOFF PASS
13,13_gated_signoff.rst,whole sign-off,46.1,0,8.0,,0,20652,800,,SIGNOFF FAIL
14,14_gated_signoff.rst,whole sign-off,75.6,0,9.1,,0,20792,800,,SIGNOFF FAIL
15,15_gated_signoff_clean.rst,whole sign-off,75.6,0,9.1,,0,20792,800,2032620,SIGNOFF PASS; release run SIGNOFF FAIL
16,16_release_1.0.rst,whole sign-off and release run,75.6,0,9.1,,0,20792,800,ec2b0dd,SIGNOFF PASS; release run SIGNOFF PASS
17,17_grade_reach.rst,release 1.0 layout at 1.111 ns (router timer),-63.4,-6529.4,,,,,900,a7ec6ba,
18,18_grade_layout.rst,detailed placement,39.8,0,,,,,900,98ce776,
18,18_grade_layout.rst,clock tree,8.5,0,13.9,,,,900,98ce776,
18,18_grade_layout.rst,routing,18.7,0,14.0,0,0,,900,98ce776,
18,18_grade_layout.rst,routed repair,39.5,0,12.2,,0,,900,98ce776,
18,18_grade_layout.rst,sign-off timing group,38.7,0,10.3,,,,900,98ce776,SIGNOFF PARTIAL
19,19_release_1.1.rst,whole sign-off and release run,38.7,0,10.3,,0,20777,900,cc91ef0,SIGNOFF PASS; release run SIGNOFF PASS
19,19_release_1.1.rst,whole sign-off,75.6,0,9.1,,0,20792,800,cc91ef0,SIGNOFF PASS
20,20_spares_signoff.rst,whole sign-off,54.6,0,9.6,,0,20786,800,a91edb5,SIGNOFF PASS; IR drop 2.42% led to the release fix
21,21_release_1.2.rst,whole sign-off,79.4,0,3.8,,0,20867,800,fd674ad,SIGNOFF PASS; layout kept byte for byte by 833a8f0
21,21_release_1.2.rst,whole sign-off,96.6,0,-4.1,,0,20989,900,fd674ad,SIGNOFF FAIL on hold at port-captured registers; fixed in 833a8f0
21,21_release_1.2.rst,whole sign-off,96.6,0,3.3,,0,21178,900,833a8f0,SIGNOFF PASS
21,21_release_1.2.rst,release run,79.4,0,3.8,,0,20867,800,833a8f0,release run SIGNOFF PASS; 25 of 25 faults
22,22_release_1.3.rst,whole sign-off,79.4,0,3.8,,0,20867,800,ec1a59f,SIGNOFF PASS; release 1.2 base rebuilt byte for byte
22,22_release_1.3.rst,revision B sign-off,76.4,0,3.8,,0,20867,800,ec1a59f,SIGNOFF FAIL on grid and ir: fillers' supply pins open; fixed in 4addf66
22,22_release_1.3.rst,revision B sign-off,76.4,0,3.8,,0,20867,800,4addf66,SIGNOFF PASS; 26 of 26 faults
22,22_release_1.3.rst,revision B sign-off,,,,,,,900,4addf66,SIGNOFF FAIL on equiv at u_regs.rdata[0] and rdata[1]; fixed in f49f2d6
22,22_release_1.3.rst,revision B sign-off,96.6,0,2.2,,0,21178,900,f49f2d6,29 passed; faults not run (disk full)
22,22_release_1.3.rst,revision B release run,,,,,,,800,f49f2d6,killed for lack of memory after 2004 s; not made again
22,22_release_1.3.rst,revision B release run,96.6,0,2.2,,0,21178,900,f49f2d6,release run SIGNOFF PASS; 27 of 27 faults; record 16 of 16
23,23_release_1.4.rst,revision B release run,76.4,0,3.8,,0,20867,800,6c848c1,release run SIGNOFF PASS; 27 of 27 faults; record 16 of 16; run in the rebuilt release folder
23,23_release_1.4.rst,whole sign-off,87.4,0,12.8,,0,20819,800,4ab8773,SIGNOFF PASS; 26 of 26 faults; power 82.27 mW
23,23_release_1.4.rst,whole sign-off,96.7,0,11.6,,,,900,4ab8773,SIGNOFF FAIL on electrical port_buffers (cmd_data[0] and cmd_data[1]); stopped after the slack check; fixed in 16941f8
24,24_ordering_repair.rst,own checks,,,,,,,900,dbea2d8,timing models FAIL: scan_in[1] setup 7.28 ps below the block (limit 6); mended in dda82c4
24,24_ordering_repair.rst,whole sign-off,,,,,,,800,dda82c4,stopped after bench and gatesim failed (banks: a one-off write passed a ready relaxed head); RTL mended in 580fba0
24,24_ordering_repair.rst,own checks,,,,,,,900,dda82c4,timing models FAIL: cpl_ready rising setup 6.23 ps below the block at SS
24,24_ordering_repair.rst,whole sign-off,,,,,,,800,a5f8c19,stopped after bench failed (banks and registers: an acquire head passed a one-off write); RTL mended in d7a46e9
24,24_ordering_repair.rst,own checks,,,,,,,900,a5f8c19,timing models FAIL: cpl_ready rising setup 10.49 ps below the block at SS; FAx1 left out in 6354e5d
24,24_ordering_repair.rst,whole sign-off,,,,,,,800,01aaefd,SIGNOFF FAIL on clocks (62.7 ps clock slew at TT) and faults (ungated_register_gated); mended in ef7ef9f and 6e8b245
24,24_ordering_repair.rst,whole sign-off,118.7,0,12.1,,0,21157,800,ef7ef9f,SIGNOFF PASS; 26 of 26 faults; power 81.48 mW; every own check passed
24,24_ordering_repair.rst,whole sign-off,,,,,,,900,ef7ef9f,stopped after electrical failed (iss_ready left with an inverter and an AND gate after the repair at global routing); mended in 3657e80 and 4168481
24,24_ordering_repair.rst,whole sign-off,70.3,0,9.3,,0,21442,900,4168481,SIGNOFF PASS; 26 of 26 faults; power 91.98 mW; every own check passed
25,25_oneoff_places.rst,routed repair,72.2,0,8.5,,,,800,b6cbffb,flow estimate after the routed repair; 103889 cells
25,25_oneoff_places.rst,slack and electrical,87.3,0,10.1,,,,800,b6cbffb,PASS
25,25_oneoff_places.rst,routed repair,55.0,0,11.3,,,,900,b6cbffb,flow estimate after the routed repair
25,25_oneoff_places.rst,whole sign-off,,,,,,,800,714dc5c,stopped once CI failed on the stale fault case ungated_register_gated (own checks passed); mended in 3e30dec
25,25_oneoff_places.rst,whole sign-off,87.3,0,10.1,,0,21502,800,3e30dec,SIGNOFF PASS; 26 of 26 faults; power 82.19 mW; every own check passed
25,25_oneoff_places.rst,whole sign-off,68.1,0,9.4,,0,21744,900,795ccc6,SIGNOFF PASS; 26 of 26 faults; power 92.08 mW; every own check passed
