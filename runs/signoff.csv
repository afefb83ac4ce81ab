name,figure,value
leine_hsu,bench_events_per_kcycle,1000
leine_hsu,cell_area_um2,1.04308e+06
leine_hsu,core_area_um2,6.79801e+06
leine_hsu,die_area_um2,1.10822e+07
leine_hsu,excepted_endpoints,12328
leine_hsu,exceptions,36
leine_hsu,hold_slack_ns,0.051163
leine_hsu,max_delays_ns,10
leine_hsu,period_ns,10
leine_hsu,power_mw,34.7175
leine_hsu,setup_slack_ns,0.004981
leine_hsu,synth_cells,33911
leine_hsu,timed_endpoints,47849
leine_hsu,wire_length_um,3.53104e+06
