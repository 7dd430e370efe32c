name,figure,value
uqa,bench_capture_overruns,0
uqa,bench_eq_msym_s,13.34
uqa,cell_area_um2,1.26697e+06
uqa,core_area_um2,7.25584e+06
uqa,die_area_um2,7.95332e+06
uqa,excepted_endpoints,558
uqa,exceptions,14
uqa,hold_slack_ns,0.029808
uqa,max_delays_ns,12.5
uqa,period_ns,12.5
uqa,power_mw,152.391
uqa,setup_slack_ns,0.117732
uqa,synth_cells,107514
uqa,timed_endpoints,63912
uqa,wire_length_um,7.38691e+06
