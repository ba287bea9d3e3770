name,figure,value
vrf,bench_cycles,20337
vrf,bench_pass1_tracks_per_cycle,0.501
vrf,bench_pass2_tracks_per_cycle,0.501
vrf,bench_workload_end_ns,20237
vrf,bench_workload_start_ns,15519
vrf,cell_area_um2,9308.7
vrf,core_area_um2,26956.1
vrf,die_area_um2,28484.1
vrf,excepted_endpoints,64
vrf,exceptions,7
vrf,hold_slack_ns,0.01422
vrf,max_delays_ns,1.3
vrf,period_ns,1
vrf,power_mw,70.8894
vrf,setup_slack_ns,0.031161
vrf,synth_cells,56634
vrf,timed_endpoints,40304
vrf,wire_length_um,421970
