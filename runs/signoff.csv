name,figure,value
jsc,bench_lane_samples_per_kcycle,1000
jsc,bench_steady_end_ns,343398
jsc,bench_steady_start_ns,212862
jsc,cell_area_um2,728868
jsc,core_area_um2,4.74613e+06
jsc,die_area_um2,4.84144e+06
jsc,excepted_endpoints,12004
jsc,exceptions,10
jsc,hold_slack_ns,0.051804
jsc,max_delays_ns,12
jsc,period_ns,12
jsc,power_mw,149.686
jsc,setup_slack_ns,0.260044
jsc,synth_cells,49119
jsc,timed_endpoints,53679
jsc,wire_length_um,3.66728e+06
jsc-eco1,bench_lane_samples_per_kcycle,1000
jsc-eco1,bench_steady_end_ns,343398
jsc-eco1,bench_steady_start_ns,212862
jsc-eco1,cell_area_um2,741071
jsc-eco1,core_area_um2,4.74613e+06
jsc-eco1,die_area_um2,4.84144e+06
jsc-eco1,excepted_endpoints,12028
jsc-eco1,exceptions,10
jsc-eco1,hold_slack_ns,0.104314
jsc-eco1,max_delays_ns,12
jsc-eco1,period_ns,12
jsc-eco1,power_mw,150.646
jsc-eco1,setup_slack_ns,0.195159
jsc-eco1,synth_cells,50349
jsc-eco1,timed_endpoints,53635
jsc-eco1,wire_length_um,3.76884e+06
