name,figure,value
sfs_slice-a,bench_latency_max_cycles,48
sfs_slice-a,bench_latency_min_cycles,48
sfs_slice-a,bench_subframe_cycles,363184
sfs_slice-a,cell_area_um2,3320.43
sfs_slice-a,core_area_um2,20923.1
sfs_slice-a,die_area_um2,21242.7
sfs_slice-a,excepted_endpoints,0
sfs_slice-a,exceptions,1
sfs_slice-a,hold_slack_ns,0.006066
sfs_slice-a,period_ns,0.9259
sfs_slice-a,power_mw,50.1602
sfs_slice-a,setup_slack_ns,0.012582
sfs_slice-a,synth_cells,19162
sfs_slice-a,timed_endpoints,15424
sfs_slice-a,wire_length_um,198194
