name,figure,value
uqa,bench_capture_overruns,0
uqa,bench_eq_msym_s,13.34
uqa,cell_area_um2,1.26978e+06
uqa,core_area_um2,7.24978e+06
uqa,die_area_um2,7.94692e+06
uqa,excepted_endpoints,542
uqa,exceptions,14
uqa,hold_slack_ns,-3.31169
uqa,max_delays_ns,12.5
uqa,period_ns,12.5
uqa,power_mw,155.865
uqa,setup_slack_ns,-3.14951
uqa,synth_cells,114504
uqa,timed_endpoints,62538
uqa,wire_length_um,1.44777e+07
