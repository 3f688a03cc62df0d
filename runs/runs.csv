run,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01,01_first_synthesis.rst,synthesis,2,,,,,33435
02,02_first_placement.rst,detailed placement,101.5,0,-7.7,0.0999,,37645
03,03_route.rst,detailed placement,118.8,0,-7.6,0.0999,,
03,03_route.rst,clock tree,109.8,0,10.0,,,38203
03,03_route.rst,routing,55.0,0,10.0,0,0,38270
04,04_route_repair.rst,detailed placement,96.5,0,-6.7,0.0995,,36877
04,04_route_repair.rst,clock tree,68.3,0,10.0,,,37468
04,04_route_repair.rst,routing,51.2,0,10.0,0,0,37584
05,05_latest_rtl.rst,synthesis,-7,,,,,32932
05,05_latest_rtl.rst,detailed placement,116.9,0,-7.6,0.0986,,36920
05,05_latest_rtl.rst,clock tree,122.2,0,10.0,,,37551
05,05_latest_rtl.rst,routing,127.6,0,10.0,0,0,37680
06,06_port_buffers.rst,sign-off of run 03 layout,92.8,,4.1,,,
06,06_port_buffers.rst,detailed placement,81.3,0,20.9,0.0995,,37272
06,06_port_buffers.rst,clock tree,53.2,0,10.0,,,37824
06,06_port_buffers.rst,routing,33.0,0,10.0,0,0,37942
07,07_size.rst,synthesis,,,,,,29226
07,07_size.rst,detailed placement,98.0,0,,,,
08,07_size.rst,detailed placement,52.8,0,,,,
09,09_first_routed_signoff.rst,routing,54.2,0,10.0,0,0,
09,09_first_routed_signoff.rst,sign-off by group,97.9,,1.4,,0,23462
09,09_first_routed_signoff.rst,routing with denser grid,-4.0,-4.0,19.9,0,0,
10,10_whole_signoff.rst,routing,-4.0,-4.0,19.9,0,0,
10,10_whole_signoff.rst,whole sign-off,66.0,0,16.5,,0,25192
11,11_hold_margin.rst,whole sign-off,53.0,0,7.6,,0,23757
12,12_eco_signoff.rst,routed repair,40.8,0,5.4,,0,
12,12_eco_signoff.rst,whole sign-off,57.6,0,7.6,,0,23757
13,13_gated_signoff.rst,whole sign-off,46.1,0,8.0,,0,20652
14,14_gated_signoff.rst,whole sign-off,75.6,0,9.1,,0,20792
15,15_gated_signoff_clean.rst,whole sign-off,75.6,0,9.1,,0,20792
16,16_release_1.0.rst,whole sign-off and release run,75.6,0,9.1,,0,20792
