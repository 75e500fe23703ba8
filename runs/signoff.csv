name,figure,value
lane,bench_cycles,2351
lane,cell_area_um2,3495.6
lane,core_area_um2,8249.51
lane,die_area_um2,8451.01
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.007019
lane,period_ns,1.111
lane,power_mw,23.5125
lane,setup_slack_ns,0.02771
lane,synth_cells,21634
lane,timed_endpoints,16940
lane,wire_length_um,137295
