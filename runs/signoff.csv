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
vrf,cell_area_um2,9473.08
vrf,core_area_um2,26956.1
vrf,die_area_um2,28484.1
vrf,excepted_endpoints,72
vrf,exceptions,8
vrf,hold_slack_ns,0.013564
vrf,max_delays_ns,1.3
vrf,period_ns,1
vrf,power_mw,57.6943
vrf,setup_slack_ns,0.054679
vrf,synth_cells,55011
vrf,timed_endpoints,41670
vrf,wire_length_um,429309
vrf_1100,bench_cycles,21697
vrf_1100,bench_event_period_cycles,688
vrf_1100,bench_one_vertex_events,5
vrf_1100,bench_one_vertex_pass1_tracks_per_cycle,0.502
vrf_1100,bench_one_vertex_pass2_tracks_per_cycle,0.5
vrf_1100,bench_one_vertex_results,1135
vrf_1100,bench_pass1_tracks_per_cycle,0.501
vrf_1100,bench_pass2_tracks_per_cycle,0.501
vrf_1100,bench_workload_end_ns,19653.3
vrf_1100,bench_workload_start_ns,14122.3
vrf_1100,cell_area_um2,9172.85
vrf_1100,core_area_um2,26956.1
vrf_1100,die_area_um2,28484.1
vrf_1100,excepted_endpoints,72
vrf_1100,exceptions,8
vrf_1100,hold_slack_ns,0.007661
vrf_1100,max_delays_ns,1.209
vrf_1100,period_ns,0.909
vrf_1100,power_mw,62.8222
vrf_1100,setup_slack_ns,0.047716
vrf_1100,synth_cells,54956
vrf_1100,timed_endpoints,41690
vrf_1100,wire_length_um,431718
vrf_compact,bench_cycles,21697
vrf_compact,bench_event_period_cycles,688
vrf_compact,bench_one_vertex_events,5
vrf_compact,bench_one_vertex_pass1_tracks_per_cycle,0.502
vrf_compact,bench_one_vertex_pass2_tracks_per_cycle,0.5
vrf_compact,bench_one_vertex_results,1135
vrf_compact,bench_pass1_tracks_per_cycle,0.501
vrf_compact,bench_pass2_tracks_per_cycle,0.501
vrf_compact,bench_workload_end_ns,21597
vrf_compact,bench_workload_start_ns,15519
vrf_compact,cell_area_um2,9149.47
vrf_compact,core_area_um2,21384.9
vrf_compact,die_area_um2,22748.4
vrf_compact,excepted_endpoints,72
vrf_compact,exceptions,8
vrf_compact,hold_slack_ns,0.013738
vrf_compact,max_delays_ns,1.3
vrf_compact,period_ns,1
vrf_compact,power_mw,56.8253
vrf_compact,setup_slack_ns,0.047909
vrf_compact,synth_cells,51717
vrf_compact,timed_endpoints,41690
vrf_compact,wire_length_um,407614
vrf_lanes3,bench_cycles,20153
vrf_lanes3,bench_event_period_cycles,517
vrf_lanes3,bench_one_vertex_events,5
vrf_lanes3,bench_one_vertex_pass1_tracks_per_cycle,0.75
vrf_lanes3,bench_one_vertex_pass2_tracks_per_cycle,0.75
vrf_lanes3,bench_one_vertex_results,1135
vrf_lanes3,bench_pass1_tracks_per_cycle,0.75
vrf_lanes3,bench_pass2_tracks_per_cycle,0.75
vrf_lanes3,bench_workload_end_ns,20052
vrf_lanes3,bench_workload_start_ns,15519
vrf_lanes3,cell_area_um2,11461.1
vrf_lanes3,core_area_um2,30715
vrf_lanes3,die_area_um2,32344.4
vrf_lanes3,excepted_endpoints,72
vrf_lanes3,exceptions,8
vrf_lanes3,hold_slack_ns,0.01282
vrf_lanes3,max_delays_ns,1.3
vrf_lanes3,period_ns,1
vrf_lanes3,power_mw,66.7224
vrf_lanes3,setup_slack_ns,0.049172
vrf_lanes3,synth_cells,67958
vrf_lanes3,timed_endpoints,49304
vrf_lanes3,wire_length_um,521942
vrf_metal_eco,bench_cycles,21697
vrf_metal_eco,bench_event_period_cycles,688
vrf_metal_eco,bench_one_vertex_events,5
vrf_metal_eco,bench_one_vertex_pass1_tracks_per_cycle,0.502
vrf_metal_eco,bench_one_vertex_pass2_tracks_per_cycle,0.5
vrf_metal_eco,bench_one_vertex_results,1135
vrf_metal_eco,bench_pass1_tracks_per_cycle,0.501
vrf_metal_eco,bench_pass2_tracks_per_cycle,0.501
vrf_metal_eco,bench_workload_end_ns,21597
vrf_metal_eco,bench_workload_start_ns,15519
vrf_metal_eco,cell_area_um2,9265.62
vrf_metal_eco,core_area_um2,21384.9
vrf_metal_eco,die_area_um2,22748.4
vrf_metal_eco,excepted_endpoints,72
vrf_metal_eco,exceptions,8
vrf_metal_eco,hold_slack_ns,0.013383
vrf_metal_eco,max_delays_ns,1.3
vrf_metal_eco,period_ns,1
vrf_metal_eco,power_mw,57.1678
vrf_metal_eco,setup_slack_ns,0.051831
vrf_metal_eco,synth_cells,53860
vrf_metal_eco,timed_endpoints,41756
vrf_metal_eco,wire_length_um,422792
vrf_pivot_eco,bench_cycles,21697
vrf_pivot_eco,bench_event_period_cycles,688
vrf_pivot_eco,bench_one_vertex_events,5
vrf_pivot_eco,bench_one_vertex_pass1_tracks_per_cycle,0.502
vrf_pivot_eco,bench_one_vertex_pass2_tracks_per_cycle,0.5
vrf_pivot_eco,bench_one_vertex_results,1135
vrf_pivot_eco,bench_pass1_tracks_per_cycle,0.501
vrf_pivot_eco,bench_pass2_tracks_per_cycle,0.501
vrf_pivot_eco,bench_workload_end_ns,21597
vrf_pivot_eco,bench_workload_start_ns,15519
vrf_pivot_eco,cell_area_um2,9485.33
vrf_pivot_eco,core_area_um2,26956.1
vrf_pivot_eco,die_area_um2,28484.1
vrf_pivot_eco,excepted_endpoints,72
vrf_pivot_eco,exceptions,8
vrf_pivot_eco,hold_slack_ns,0.013564
vrf_pivot_eco,max_delays_ns,1.3
vrf_pivot_eco,period_ns,1
vrf_pivot_eco,power_mw,57.6993
vrf_pivot_eco,setup_slack_ns,0.054679
vrf_pivot_eco,synth_cells,54709
vrf_pivot_eco,timed_endpoints,41690
vrf_pivot_eco,wire_length_um,431111
vrf_spare,bench_cycles,21697
vrf_spare,bench_event_period_cycles,688
vrf_spare,bench_one_vertex_events,5
vrf_spare,bench_one_vertex_pass1_tracks_per_cycle,0.502
vrf_spare,bench_one_vertex_pass2_tracks_per_cycle,0.5
vrf_spare,bench_one_vertex_results,1135
vrf_spare,bench_pass1_tracks_per_cycle,0.501
vrf_spare,bench_pass2_tracks_per_cycle,0.501
vrf_spare,bench_workload_end_ns,21597
vrf_spare,bench_workload_start_ns,15519
vrf_spare,cell_area_um2,9265.62
vrf_spare,core_area_um2,21384.9
vrf_spare,die_area_um2,22748.4
vrf_spare,excepted_endpoints,72
vrf_spare,exceptions,8
vrf_spare,hold_slack_ns,0.01338
vrf_spare,max_delays_ns,1.3
vrf_spare,period_ns,1
vrf_spare,power_mw,57.1661
vrf_spare,setup_slack_ns,0.051831
vrf_spare,synth_cells,53839
vrf_spare,timed_endpoints,41756
vrf_spare,wire_length_um,421435
