name,figure,value
mou,bench_ops_per_kcycle,1000
mou,cell_area_um2,21502.3
mou,core_area_um2,67705
mou,die_area_um2,68857.1
mou,excepted_endpoints,288
mou,exceptions,16
mou,hold_slack_ns,0.010146
mou,max_delays_ns,1.25
mou,period_ns,1.25
mou,power_mw,82.1915
mou,setup_slack_ns,0.087341
mou,synth_cells,103867
mou,timed_endpoints,133090
mou,wire_length_um,1.1162e+06
mou_900,bench_ops_per_kcycle,1000
mou_900,cell_area_um2,21744.1
mou_900,core_area_um2,67705
mou_900,die_area_um2,68857.1
mou_900,excepted_endpoints,288
mou_900,exceptions,16
mou_900,hold_slack_ns,0.009364
mou_900,max_delays_ns,1.111
mou_900,period_ns,1.111
mou_900,power_mw,92.084
mou_900,setup_slack_ns,0.068124
mou_900,synth_cells,106014
mou_900,timed_endpoints,133090
mou_900,wire_length_um,1.10144e+06
mou_900_rev_b,bench_ops_per_kcycle,1000
mou_900_rev_b,cell_area_um2,21178.4
mou_900_rev_b,core_area_um2,67705
mou_900_rev_b,die_area_um2,68857.1
mou_900_rev_b,excepted_endpoints,288
mou_900_rev_b,exceptions,16
mou_900_rev_b,hold_slack_ns,0.00215
mou_900_rev_b,max_delays_ns,1.111
mou_900_rev_b,period_ns,1.111
mou_900_rev_b,power_mw,139.817
mou_900_rev_b,setup_slack_ns,0.09658
mou_900_rev_b,synth_cells,99350
mou_900_rev_b,timed_endpoints,131342
mou_900_rev_b,wire_length_um,1.06909e+06
mou_rev_b,bench_ops_per_kcycle,1000
mou_rev_b,cell_area_um2,20866.8
mou_rev_b,core_area_um2,67705
mou_rev_b,die_area_um2,68857.1
mou_rev_b,excepted_endpoints,288
mou_rev_b,exceptions,16
mou_rev_b,hold_slack_ns,0.003767
mou_rev_b,max_delays_ns,1.25
mou_rev_b,period_ns,1.25
mou_rev_b,power_mw,123.85
mou_rev_b,setup_slack_ns,0.076366
mou_rev_b,synth_cells,99158
mou_rev_b,timed_endpoints,131342
mou_rev_b,wire_length_um,1.07218e+06
