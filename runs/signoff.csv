name,figure,value
jsc,bench_lane_samples_per_kcycle,1000
jsc,bench_steady_end_ns,343398
jsc,bench_steady_start_ns,212862
jsc,cell_area_um2,725024
jsc,core_area_um2,5.52609e+06
jsc,die_area_um2,5.6289e+06
jsc,excepted_endpoints,11956
jsc,exceptions,10
jsc,hold_slack_ns,0.122282
jsc,max_delays_ns,12
jsc,period_ns,12
jsc,power_mw,139.109
jsc,setup_slack_ns,0.016262
jsc,synth_cells,50416
jsc,timed_endpoints,51614
jsc,wire_length_um,3.80615e+06
