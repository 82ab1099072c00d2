name,figure,value
sfs_slice-a,bench_latency_max_cycles,48
sfs_slice-a,bench_latency_min_cycles,48
sfs_slice-a,bench_subframe_cycles,363184
sfs_slice-a,cell_area_um2,3319.76
sfs_slice-a,core_area_um2,20923.1
sfs_slice-a,die_area_um2,21242.7
sfs_slice-a,excepted_endpoints,0
sfs_slice-a,exceptions,1
sfs_slice-a,hold_slack_ns,0.005804
sfs_slice-a,period_ns,0.9259
sfs_slice-a,power_mw,50.1632
sfs_slice-a,setup_slack_ns,0.006376
sfs_slice-a,synth_cells,19162
sfs_slice-a,timed_endpoints,15424
sfs_slice-a,wire_length_um,198085
sfs_slice-b,bench_latency_max_cycles,48
sfs_slice-b,bench_latency_min_cycles,48
sfs_slice-b,bench_subframe_cycles,363184
sfs_slice-b,cell_area_um2,3822.8
sfs_slice-b,core_area_um2,20923.1
sfs_slice-b,die_area_um2,21242.7
sfs_slice-b,excepted_endpoints,0
sfs_slice-b,exceptions,1
sfs_slice-b,hold_slack_ns,0.004417
sfs_slice-b,period_ns,0.9259
sfs_slice-b,power_mw,51.3027
sfs_slice-b,setup_slack_ns,0.003622
sfs_slice-b,synth_cells,22529
sfs_slice-b,timed_endpoints,17244
sfs_slice-b,wire_length_um,205661
sfs_top-a,bench_latency_max_cycles,48
sfs_top-a,bench_latency_min_cycles,48
sfs_top-a,bench_subframe_cycles,363184
sfs_top-a,cell_area_um2,4367.79
sfs_top-a,core_area_um2,216036
sfs_top-a,die_area_um2,217056
sfs_top-a,excepted_endpoints,2914
sfs_top-a,exceptions,7
sfs_top-a,hold_slack_ns,0.005924
sfs_top-a,max_delays_ns,10.9259
sfs_top-a,period_ns,0.9259
sfs_top-a,power_mw,315.415
sfs_top-a,setup_slack_ns,-0.003208
sfs_top-a,synth_cells,20296
sfs_top-a,timed_endpoints,29464
sfs_top-a,wire_length_um,848431
sfs_top-b,bench_latency_max_cycles,48
sfs_top-b,bench_latency_min_cycles,48
sfs_top-b,bench_subframe_cycles,363184
sfs_top-b,cell_area_um2,4584.99
sfs_top-b,core_area_um2,216036
sfs_top-b,die_area_um2,217056
sfs_top-b,excepted_endpoints,3850
sfs_top-b,exceptions,7
sfs_top-b,hold_slack_ns,-0.000162
sfs_top-b,max_delays_ns,10.9259
sfs_top-b,period_ns,0.9259
sfs_top-b,power_mw,320.74
sfs_top-b,setup_slack_ns,-0.019674
sfs_top-b,synth_cells,21512
sfs_top-b,timed_endpoints,30904
sfs_top-b,wire_length_um,872421
