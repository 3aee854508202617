name,figure,value
vperm,bench_ahb_core_read_wait_states,5
vperm,bench_bank_stall_pct,0.53
vperm,bench_compress_elements_per_cycle,8
vperm,bench_cycles,9624
vperm,bench_gather_round_cycles,94
vperm,bench_lmul4_stream_stall_cycles,0
vperm,bench_lmul8_stream_stall_cycles,0
vperm,bench_read_latency_cycles,4
vperm,bench_same_class_slide_elements_per_cycle,8
vperm,bench_same_class_slide_stall_cycles,0
vperm,bench_slide_elements_per_cycle,8
vperm,bench_slide_pass_latency_cycles,16
vperm,cell_area_um2,7179.44
vperm,core_area_um2,204045
vperm,die_area_um2,204045
vperm,excepted_endpoints,1320
vperm,exceptions,14
vperm,hold_slack_ns,0.018151
vperm,max_delays_ns,0.943
vperm,period_ns,0.943
vperm,power_mw,270.195
vperm,setup_slack_ns,0.012696
vperm,synth_cells,32855
vperm,timed_endpoints,49728
vperm,wire_length_um,928034
vperm_tile,bench_ahb_core_read_wait_states,5
vperm_tile,bench_bank_stall_pct,0.53
vperm_tile,bench_compress_elements_per_cycle,8
vperm_tile,bench_cycles,9624
vperm_tile,bench_gather_round_cycles,94
vperm_tile,bench_lmul4_stream_stall_cycles,0
vperm_tile,bench_lmul8_stream_stall_cycles,0
vperm_tile,bench_read_latency_cycles,4
vperm_tile,bench_same_class_slide_elements_per_cycle,8
vperm_tile,bench_same_class_slide_stall_cycles,0
vperm_tile,bench_slide_elements_per_cycle,8
vperm_tile,bench_slide_pass_latency_cycles,16
vperm_tile,cell_area_um2,6017.27
vperm_tile,core_area_um2,17213.5
vperm_tile,die_area_um2,17213.5
vperm_tile,excepted_endpoints,0
vperm_tile,exceptions,4
vperm_tile,hold_slack_ns,0.011022
vperm_tile,period_ns,0.943
vperm_tile,power_mw,31.8125
vperm_tile,setup_slack_ns,0.014106
vperm_tile,synth_cells,30120
vperm_tile,timed_endpoints,30380
vperm_tile,wire_length_um,389051
