name,figure,value
jsc,bench_lane_samples_per_kcycle,1000
jsc,bench_steady_end_ns,343398
jsc,bench_steady_start_ns,212862
jsc,cell_area_um2,686746
jsc,core_area_um2,5.52609e+06
jsc,die_area_um2,5.6289e+06
jsc,excepted_endpoints,18440
jsc,exceptions,10
jsc,hold_slack_ns,0.110506
jsc,max_delays_ns,12
jsc,period_ns,12
jsc,power_mw,133.864
jsc,setup_slack_ns,-0.113175
jsc,synth_cells,49289
jsc,timed_endpoints,51568
jsc,wire_length_um,3.75475e+06
