name,figure,value
jsc,bench_lane_samples_per_kcycle,1000
jsc,bench_steady_end_ns,343398
jsc,bench_steady_start_ns,212862
jsc,cell_area_um2,748756
jsc,core_area_um2,5.20997e+06
jsc,die_area_um2,5.30982e+06
jsc,excepted_endpoints,11964
jsc,exceptions,10
jsc,hold_slack_ns,0.046868
jsc,max_delays_ns,12
jsc,period_ns,12
jsc,power_mw,149.546
jsc,setup_slack_ns,0.046633
jsc,synth_cells,50416
jsc,timed_endpoints,51852
jsc,wire_length_um,3.75429e+06
