name,figure,value
lane,bench_cycles,2351
lane,cell_area_um2,3500.28
lane,core_area_um2,8737.07
lane,die_area_um2,8944.39
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.00396
lane,period_ns,1.111
lane,power_mw,23.477
lane,setup_slack_ns,0.027282
lane,synth_cells,21634
lane,timed_endpoints,16940
lane,wire_length_um,133472
