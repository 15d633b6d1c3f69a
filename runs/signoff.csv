name,figure,value
csc_bank,bench_cycles,5778
csc_bank,bench_hit_latency_cycles,9
csc_bank,bench_hit_ops_per_cycle,8
csc_bank,bench_workload_end_ns,4348.7
csc_bank,bench_workload_start_ns,2444.7
csc_bank,cell_area_um2,4427.07
csc_bank,core_area_um2,7779.38
csc_bank,die_area_um2,11865.4
csc_bank,excepted_endpoints,4
csc_bank,exceptions,4
csc_bank,hold_slack_ns,0.007561
csc_bank,period_ns,0.952
csc_bank,power_mw,104.453
csc_bank,setup_slack_ns,0.018638
csc_bank,synth_cells,20297
csc_bank,timed_endpoints,28308
csc_bank,wire_length_um,269713
csc_miss,bench_cycles,5778
csc_miss,bench_hit_latency_cycles,9
csc_miss,bench_hit_ops_per_cycle,8
csc_miss,bench_workload_end_ns,4348.7
csc_miss,bench_workload_start_ns,2444.7
csc_miss,cell_area_um2,8675.2
csc_miss,core_area_um2,13335.3
csc_miss,die_area_um2,13839.2
csc_miss,excepted_endpoints,4
csc_miss,exceptions,4
csc_miss,hold_slack_ns,0.005714
csc_miss,period_ns,0.952
csc_miss,power_mw,37.4266
csc_miss,setup_slack_ns,0.004028
csc_miss,synth_cells,39285
csc_miss,timed_endpoints,54548
csc_miss,wire_length_um,345671
csc_top,bench_cycles,5778
csc_top,bench_hit_latency_cycles,9
csc_top,bench_hit_ops_per_cycle,8
csc_top,bench_workload_end_ns,4348.7
csc_top,bench_workload_start_ns,2444.7
csc_top,cell_area_um2,13068.6
csc_top,core_area_um2,137163
csc_top,die_area_um2,138764
csc_top,excepted_endpoints,1818
csc_top,exceptions,20
csc_top,hold_slack_ns,0.008198
csc_top,max_delays_ns,12.202
csc_top,period_ns,0.952
csc_top,power_mw,494.32
csc_top,setup_slack_ns,0.074218
csc_top,synth_cells,70657
csc_top,timed_endpoints,79352
csc_top,wire_length_um,1.13498e+06
csc_bank-reclaim,bench_cycles,5778
csc_bank-reclaim,bench_hit_latency_cycles,9
csc_bank-reclaim,bench_hit_ops_per_cycle,8
csc_bank-reclaim,bench_sweep_hit_latency_cycles,9
csc_bank-reclaim,bench_sweep_hit_ops_per_cycle,8
csc_bank-reclaim,bench_sweep_latency_cycles,12
csc_bank-reclaim,bench_sweep_lines_per_epoch_idle,25.6
csc_bank-reclaim,bench_sweep_lines_per_epoch_saturated,0
csc_bank-reclaim,bench_sweep_saturated_ops_per_cycle,1
csc_bank-reclaim,bench_workload_end_ns,4348.7
csc_bank-reclaim,bench_workload_start_ns,2444.7
csc_bank-reclaim,cell_area_um2,4873.1
csc_bank-reclaim,core_area_um2,7779.38
csc_bank-reclaim,die_area_um2,11865.4
csc_bank-reclaim,excepted_endpoints,4
csc_bank-reclaim,exceptions,4
csc_bank-reclaim,hold_slack_ns,0.006901
csc_bank-reclaim,period_ns,0.952
csc_bank-reclaim,power_mw,104.896
csc_bank-reclaim,setup_slack_ns,0.016374
csc_bank-reclaim,synth_cells,22711
csc_bank-reclaim,timed_endpoints,29972
csc_bank-reclaim,wire_length_um,285937
csc_miss-reclaim,bench_cycles,5778
csc_miss-reclaim,bench_hit_latency_cycles,9
csc_miss-reclaim,bench_hit_ops_per_cycle,8
csc_miss-reclaim,bench_sweep_hit_latency_cycles,9
csc_miss-reclaim,bench_sweep_hit_ops_per_cycle,8
csc_miss-reclaim,bench_sweep_latency_cycles,12
csc_miss-reclaim,bench_sweep_lines_per_epoch_idle,25.6
csc_miss-reclaim,bench_sweep_lines_per_epoch_saturated,0
csc_miss-reclaim,bench_sweep_saturated_ops_per_cycle,1
csc_miss-reclaim,bench_workload_end_ns,4348.7
csc_miss-reclaim,bench_workload_start_ns,2444.7
csc_miss-reclaim,cell_area_um2,8675.2
csc_miss-reclaim,core_area_um2,13335.3
csc_miss-reclaim,die_area_um2,13839.2
csc_miss-reclaim,excepted_endpoints,4
csc_miss-reclaim,exceptions,4
csc_miss-reclaim,hold_slack_ns,0.005714
csc_miss-reclaim,period_ns,0.952
csc_miss-reclaim,power_mw,37.4266
csc_miss-reclaim,setup_slack_ns,0.004028
csc_miss-reclaim,synth_cells,39285
csc_miss-reclaim,timed_endpoints,54548
csc_miss-reclaim,wire_length_um,345671
csc_top-reclaim,bench_cycles,5778
csc_top-reclaim,bench_hit_latency_cycles,9
csc_top-reclaim,bench_hit_ops_per_cycle,8
csc_top-reclaim,bench_sweep_hit_latency_cycles,9
csc_top-reclaim,bench_sweep_hit_ops_per_cycle,8
csc_top-reclaim,bench_sweep_latency_cycles,12
csc_top-reclaim,bench_sweep_lines_per_epoch_idle,25.6
csc_top-reclaim,bench_sweep_lines_per_epoch_saturated,0
csc_top-reclaim,bench_sweep_saturated_ops_per_cycle,1
csc_top-reclaim,bench_workload_end_ns,4348.7
csc_top-reclaim,bench_workload_start_ns,2444.7
csc_top-reclaim,cell_area_um2,13068.6
csc_top-reclaim,core_area_um2,137163
csc_top-reclaim,die_area_um2,138764
csc_top-reclaim,excepted_endpoints,1818
csc_top-reclaim,exceptions,20
csc_top-reclaim,hold_slack_ns,0.008198
csc_top-reclaim,max_delays_ns,12.202
csc_top-reclaim,period_ns,0.952
csc_top-reclaim,power_mw,496.053
csc_top-reclaim,setup_slack_ns,0.036312
csc_top-reclaim,synth_cells,70657
csc_top-reclaim,timed_endpoints,79456
csc_top-reclaim,wire_length_um,1.13498e+06
