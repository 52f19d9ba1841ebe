name,figure,value
sse_tile,bench_cycles,16845
sse_tile,bench_idle_end_ns,1528.2
sse_tile,bench_idle_start_ns,110.2
sse_tile,bench_qr_cycles_per_snapshot,9
sse_tile,bench_qr_drain_cycles,4701
sse_tile,bench_qr_paced_cycles_per_snapshot,9
sse_tile,bench_qr_paced_held_cycles,0
sse_tile,bench_qr_startup_cycles,4006
sse_tile,bench_quarter_end_ns,15511.9
sse_tile,bench_quarter_start_ns,9386.1
sse_tile,bench_workload_end_ns,5229.9
sse_tile,bench_workload_start_ns,3698.5
sse_tile,cell_area_um2,13594.8
sse_tile,core_area_um2,18799.2
sse_tile,die_area_um2,19399
sse_tile,excepted_endpoints,0
sse_tile,exceptions,4
sse_tile,hold_slack_ns,0.003442
sse_tile,period_ns,0.709
sse_tile,power_mw,56.5699
sse_tile,setup_slack_ns,0.016006
sse_tile,synth_cells,79873
sse_tile,timed_endpoints,57742
sse_tile,wire_length_um,680600
sse_tile_e3,bench_cycles,13842
sse_tile_e3,bench_idle_end_ns,1528.2
sse_tile_e3,bench_idle_start_ns,110.2
sse_tile_e3,bench_qr_cycles_per_snapshot,6
sse_tile_e3,bench_qr_drain_cycles,3153
sse_tile_e3,bench_qr_paced_cycles_per_snapshot,6
sse_tile_e3,bench_qr_paced_held_cycles,0
sse_tile_e3,bench_qr_startup_cycles,3271
sse_tile_e3,bench_quarter_end_ns,10845.2
sse_tile_e3,bench_quarter_start_ns,6761.4
sse_tile_e3,bench_workload_end_ns,4198.3
sse_tile_e3,bench_workload_start_ns,3177.4
sse_tile_e3,cell_area_um2,16806.4
sse_tile_e3,core_area_um2,23513.4
sse_tile_e3,die_area_um2,24182.4
sse_tile_e3,excepted_endpoints,0
sse_tile_e3,exceptions,4
sse_tile_e3,hold_slack_ns,0.001309
sse_tile_e3,period_ns,0.709
sse_tile_e3,power_mw,77.5079
sse_tile_e3,setup_slack_ns,0.010645
sse_tile_e3,synth_cells,100283
sse_tile_e3,timed_endpoints,70964
sse_tile_e3,wire_length_um,748280
sse_top,bench_cycles,16845
sse_top,bench_idle_end_ns,1528.2
sse_top,bench_idle_start_ns,110.2
sse_top,bench_qr_cycles_per_snapshot,9
sse_top,bench_qr_drain_cycles,4701
sse_top,bench_qr_paced_cycles_per_snapshot,9
sse_top,bench_qr_paced_held_cycles,0
sse_top,bench_qr_startup_cycles,4006
sse_top,bench_quarter_end_ns,15511.9
sse_top,bench_quarter_start_ns,9386.1
sse_top,bench_workload_end_ns,5229.9
sse_top,bench_workload_start_ns,3698.5
sse_top,cell_area_um2,15703.7
sse_top,core_area_um2,78603.8
sse_top,die_area_um2,243907
sse_top,excepted_endpoints,424
sse_top,exceptions,10
sse_top,hold_slack_ns,0.006748
sse_top,max_delays_ns,0.709
sse_top,period_ns,0.709
sse_top,power_mw,598.566
sse_top,setup_slack_ns,0.023685
sse_top,synth_cells,76861
sse_top,timed_endpoints,83678
sse_top,wire_length_um,1.86984e+06
sse_top_e3,bench_cycles,13842
sse_top_e3,bench_idle_end_ns,1528.2
sse_top_e3,bench_idle_start_ns,110.2
sse_top_e3,bench_qr_cycles_per_snapshot,6
sse_top_e3,bench_qr_drain_cycles,3153
sse_top_e3,bench_qr_paced_cycles_per_snapshot,6
sse_top_e3,bench_qr_paced_held_cycles,0
sse_top_e3,bench_qr_startup_cycles,3271
sse_top_e3,bench_quarter_end_ns,10845.2
sse_top_e3,bench_quarter_start_ns,6761.4
sse_top_e3,bench_workload_end_ns,4198.3
sse_top_e3,bench_workload_start_ns,3177.4
sse_top_e3,cell_area_um2,16462.1
sse_top_e3,core_area_um2,85736.1
sse_top_e3,die_area_um2,290378
sse_top_e3,excepted_endpoints,424
sse_top_e3,exceptions,10
sse_top_e3,hold_slack_ns,0.009551
sse_top_e3,max_delays_ns,0.709
sse_top_e3,period_ns,0.709
sse_top_e3,power_mw,776.664
sse_top_e3,setup_slack_ns,0.009112
sse_top_e3,synth_cells,83515
sse_top_e3,timed_endpoints,88768
sse_top_e3,wire_length_um,1.97615e+06
