name,figure,value
cluster,bench_access_rate,7.964
cluster,bench_cycles,8233
cluster,bench_lanes,8
cluster,bench_mac_rate,0.995
cluster,bench_measure_start_ns,1018.3
cluster,bench_measure_stop_ns,10174.2
cluster,cell_area_um2,5474.57
cluster,core_area_um2,103033
cluster,die_area_um2,104632
cluster,excepted_endpoints,636
cluster,exceptions,12
cluster,hold_slack_ns,0.001545
cluster,lanes_short_of_access,0.036
cluster,max_delays_ns,1.111
cluster,period_ns,1.111
cluster,power_mw,200.225
cluster,setup_slack_ns,0.102906
cluster,synth_cells,27833
cluster,timed_endpoints,27002
cluster,wire_length_um,1.00549e+06
cluster_b0,bench_access_rate,7.964
cluster_b0,bench_cycles,8233
cluster_b0,bench_lanes,8
cluster_b0,bench_mac_rate,0.995
cluster_b0,bench_measure_start_ns,1018.3
cluster_b0,bench_measure_stop_ns,10174.2
cluster_b0,cell_area_um2,5474.57
cluster_b0,core_area_um2,103033
cluster_b0,die_area_um2,104632
cluster_b0,excepted_endpoints,636
cluster_b0,exceptions,12
cluster_b0,hold_slack_ns,0.001516
cluster_b0,lanes_short_of_access,0.036
cluster_b0,max_delays_ns,1.111
cluster_b0,period_ns,1.111
cluster_b0,power_mw,199.952
cluster_b0,setup_slack_ns,0.037764
cluster_b0,synth_cells,27882
cluster_b0,timed_endpoints,27014
cluster_b0,wire_length_um,1.00599e+06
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
lane_b0,bench_cycles,2432
lane_b0,cell_area_um2,3500.28
lane_b0,core_area_um2,8737.07
lane_b0,die_area_um2,8944.39
lane_b0,excepted_endpoints,0
lane_b0,exceptions,4
lane_b0,hold_slack_ns,0.003981
lane_b0,period_ns,1.111
lane_b0,power_mw,23.4428
lane_b0,setup_slack_ns,0.027282
lane_b0,synth_cells,21489
lane_b0,timed_endpoints,16940
lane_b0,wire_length_um,133479
