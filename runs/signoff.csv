name,figure,value
pdv,bench_idle_end_ns,4991.5
pdv,bench_idle_start_ns,2991.5
pdv,bench_peak_shots_per_cycle,4
pdv,bench_result_latency_cycles,82
pdv,bench_stream_end_ns,2703.5
pdv,bench_stream_start_ns,357.5
pdv,bench_sustained_shots_per_cycle,2.977
pdv,cell_area_um2,8153.72
pdv,core_area_um2,27231.9
pdv,die_area_um2,28705.8
pdv,excepted_endpoints,723
pdv,exceptions,14
pdv,hold_slack_ns,0.005111
pdv,max_delays_ns,6
pdv,period_ns,1
pdv,power_mw,87.7909
pdv,setup_slack_ns,0.010067
pdv,standard_cell_power_mw,20.0259
pdv,synth_cells,55587
pdv,timed_endpoints,41202
pdv,wire_length_um,344286
pdv_eco1,bench_idle_end_ns,4991.5
pdv_eco1,bench_idle_start_ns,2991.5
pdv_eco1,bench_peak_shots_per_cycle,4
pdv_eco1,bench_result_latency_cycles,82
pdv_eco1,bench_stream_end_ns,2703.5
pdv_eco1,bench_stream_start_ns,357.5
pdv_eco1,bench_sustained_shots_per_cycle,2.977
pdv_eco1,cell_area_um2,8174.47
pdv_eco1,core_area_um2,27231.9
pdv_eco1,die_area_um2,28705.8
pdv_eco1,excepted_endpoints,795
pdv_eco1,exceptions,14
pdv_eco1,hold_slack_ns,0.005094
pdv_eco1,max_delays_ns,6
pdv_eco1,period_ns,1
pdv_eco1,power_mw,87.8265
pdv_eco1,setup_slack_ns,0.010068
pdv_eco1,standard_cell_power_mw,20.0615
pdv_eco1,synth_cells,55663
pdv_eco1,timed_endpoints,41292
pdv_eco1,wire_length_um,351189
pdv_rev3,bench_idle_end_ns,4987.5
pdv_rev3,bench_idle_start_ns,2987.5
pdv_rev3,bench_peak_shots_per_cycle,4
pdv_rev3,bench_result_latency_cycles,83
pdv_rev3,bench_stream_end_ns,2703.5
pdv_rev3,bench_stream_start_ns,357.5
pdv_rev3,bench_sustained_shots_per_cycle,2.977
pdv_rev3,cell_area_um2,8392.95
pdv_rev3,core_area_um2,27231.9
pdv_rev3,die_area_um2,28705.8
pdv_rev3,excepted_endpoints,795
pdv_rev3,exceptions,14
pdv_rev3,hold_slack_ns,0.006807
pdv_rev3,max_delays_ns,6
pdv_rev3,period_ns,1
pdv_rev3,power_mw,87.7469
pdv_rev3,setup_slack_ns,0.010069
pdv_rev3,standard_cell_power_mw,19.9856
pdv_rev3,synth_cells,58111
pdv_rev3,timed_endpoints,42269
pdv_rev3,wire_length_um,343908
pdv_rev4,bench_idle_end_ns,4987.5
pdv_rev4,bench_idle_start_ns,2987.5
pdv_rev4,bench_peak_shots_per_cycle,4
pdv_rev4,bench_result_latency_cycles,83
pdv_rev4,bench_stream_end_ns,2703.5
pdv_rev4,bench_stream_start_ns,357.5
pdv_rev4,bench_sustained_shots_per_cycle,2.977
pdv_rev4,cell_area_um2,8514.37
pdv_rev4,core_area_um2,27231.9
pdv_rev4,die_area_um2,28705.8
pdv_rev4,excepted_endpoints,795
pdv_rev4,exceptions,14
pdv_rev4,hold_slack_ns,0.006382
pdv_rev4,max_delays_ns,6
pdv_rev4,period_ns,1
pdv_rev4,power_mw,88.0527
pdv_rev4,setup_slack_ns,0.001691
pdv_rev4,standard_cell_power_mw,20.2913
pdv_rev4,synth_cells,58611
pdv_rev4,timed_endpoints,42269
pdv_rev4,wire_length_um,347149
