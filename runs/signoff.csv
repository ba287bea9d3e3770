name,figure,value
vrf,bench_cycles,21697
vrf,bench_event_period_cycles,688
vrf,bench_one_vertex_events,5
vrf,bench_one_vertex_pass1_tracks_per_cycle,0.502
vrf,bench_one_vertex_pass2_tracks_per_cycle,0.5
vrf,bench_one_vertex_results,1135
vrf,bench_pass1_tracks_per_cycle,0.501
vrf,bench_pass2_tracks_per_cycle,0.501
vrf,bench_workload_end_ns,21597
vrf,bench_workload_start_ns,15519
vrf,cell_area_um2,9329.29
vrf,core_area_um2,26956.1
vrf,die_area_um2,28484.1
vrf,excepted_endpoints,64
vrf,exceptions,8
vrf,hold_slack_ns,0.007854
vrf,max_delays_ns,1.3
vrf,period_ns,1
vrf,power_mw,56.8731
vrf,setup_slack_ns,0.05962
vrf,synth_cells,55223
vrf,timed_endpoints,41650
vrf,wire_length_um,417365
