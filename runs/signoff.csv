name,figure,value
nerite_rts,bench_dac_msps,100.046
nerite_rts,bench_peak_end_ns,45686
nerite_rts,bench_peak_start_ns,45432.3
nerite_rts,bench_stage5_end_ns,44214.9
nerite_rts,bench_stage5_start_ns,43961.2
nerite_rts,bench_trigger_latency_cycles,4
nerite_rts,cell_area_um2,6937
nerite_rts,core_area_um2,34964.9
nerite_rts,die_area_um2,36632.2
nerite_rts,excepted_endpoints,6748
nerite_rts,exceptions,22
nerite_rts,hold_slack_ns,0.009174
nerite_rts,max_delays_ns,13.503
nerite_rts,period_ns,0.943
nerite_rts,power_mw,41.4194
nerite_rts,setup_slack_ns,0.020834
nerite_rts,synth_cells,47516
nerite_rts,timed_endpoints,21539
nerite_rts,trigger_latency_spread,0
nerite_rts,wire_length_um,402158
nerite_rts4,bench_dac_msps,100.046
nerite_rts4,bench_peak_end_ns,45686
nerite_rts4,bench_peak_start_ns,45432.3
nerite_rts4,bench_stage5_end_ns,44214.9
nerite_rts4,bench_stage5_start_ns,43961.2
nerite_rts4,bench_trigger_latency_cycles,4
nerite_rts4,cell_area_um2,8461.77
nerite_rts4,core_area_um2,37533.3
nerite_rts4,die_area_um2,39260.2
nerite_rts4,excepted_endpoints,8336
nerite_rts4,exceptions,22
nerite_rts4,hold_slack_ns,0.010713
nerite_rts4,max_delays_ns,13.503
nerite_rts4,period_ns,0.943
nerite_rts4,power_mw,45.8672
nerite_rts4,setup_slack_ns,0.016704
nerite_rts4,synth_cells,57766
nerite_rts4,timed_endpoints,25483
nerite_rts4,trigger_latency_spread,0
nerite_rts4,wire_length_um,500114
