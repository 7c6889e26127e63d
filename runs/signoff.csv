name,figure,value
rop_lane,bench_cycles,3433
rop_lane,bench_idle_end_ns,3150.1
rop_lane,bench_idle_start_ns,2018.5
rop_lane,bench_load_end_ns,2017.55
rop_lane,bench_load_start_ns,229.621
rop_lane,bench_resolve_latency_cycles,7
rop_lane,bench_resolve_px_per_cycle,16
rop_lane,bench_sample_px_per_cycle,16
rop_lane,bench_seam_only_cycles,331
rop_lane,bench_seam_quads,607
rop_lane,cell_area_um2,4470.01
rop_lane,core_area_um2,7903.53
rop_lane,die_area_um2,8078.95
rop_lane,excepted_endpoints,0
rop_lane,exceptions,2
rop_lane,hold_slack_ns,0.006811
rop_lane,period_ns,0.943
rop_lane,power_mw,7.02676
rop_lane,setup_slack_ns,0.004053
rop_lane,synth_cells,28918
rop_lane,timed_endpoints,15820
rop_lane,wire_length_um,195032
rop_top,bench_cycles,3433
rop_top,bench_idle_end_ns,3150.1
rop_top,bench_idle_start_ns,2018.5
rop_top,bench_load_end_ns,2017.55
rop_top,bench_load_start_ns,229.621
rop_top,bench_resolve_latency_cycles,7
rop_top,bench_resolve_px_per_cycle,16
rop_top,bench_sample_px_per_cycle,16
rop_top,bench_seam_only_cycles,331
rop_top,bench_seam_quads,607
rop_top,cell_area_um2,9393.11
rop_top,core_area_um2,202633
rop_top,die_area_um2,204529
rop_top,excepted_endpoints,794
rop_top,exceptions,15
rop_top,hold_slack_ns,0.002114
rop_top,max_delays_ns,0.943
rop_top,period_ns,0.943
rop_top,power_mw,142.604
rop_top,setup_slack_ns,0.012574
rop_top,synth_cells,38752
rop_top,timed_endpoints,62875
rop_top,wire_length_um,1.08175e+06
