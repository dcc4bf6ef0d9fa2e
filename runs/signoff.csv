name,figure,value
jsc,bench_lane_samples_per_kcycle,1000
jsc,bench_steady_end_ns,343398
jsc,bench_steady_start_ns,212862
jsc,cell_area_um2,753993
jsc,core_area_um2,5.20997e+06
jsc,die_area_um2,5.30982e+06
jsc,excepted_endpoints,11960
jsc,exceptions,10
jsc,hold_slack_ns,0.031965
jsc,max_delays_ns,12
jsc,period_ns,12
jsc,power_mw,152.81
jsc,setup_slack_ns,0.074299
jsc,synth_cells,50416
jsc,timed_endpoints,52016
jsc,wire_length_um,3.85695e+06
