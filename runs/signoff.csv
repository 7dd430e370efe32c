name,figure,value
uqa,bench_capture_overruns,0
uqa,bench_eq_msym_s,13.34
uqa,cell_area_um2,1.28001e+06
uqa,core_area_um2,7.25584e+06
uqa,die_area_um2,7.95332e+06
uqa,excepted_endpoints,546
uqa,exceptions,14
uqa,hold_slack_ns,0.027526
uqa,max_delays_ns,12.5
uqa,period_ns,12.5
uqa,power_mw,152.69
uqa,setup_slack_ns,0.132422
uqa,synth_cells,107514
uqa,timed_endpoints,63906
uqa,wire_length_um,7.3815e+06
