name,figure,value
mou,bench_ops_per_kcycle,1000
mou,cell_area_um2,23757.1
mou,core_area_um2,74763.4
mou,die_area_um2,75973.9
mou,excepted_endpoints,288
mou,exceptions,16
mou,hold_slack_ns,0.007621
mou,max_delays_ns,1.25
mou,period_ns,1.25
mou,power_mw,150.074
mou,setup_slack_ns,0.057606
mou,synth_cells,139347
mou,timed_endpoints,127410
mou,wire_length_um,1.2156e+06
