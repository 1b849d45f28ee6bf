name,figure,value
srf,bench_bank_busy_pct,75.16
srf,bench_cluster_stall_cycles,0
srf,bench_cycles,2135
srf,bench_hold_lead_max_words,17
srf,bench_lockstep_cluster_stall_cycles,0
srf,bench_lockstep_memory_stall_cycles,0
srf,bench_lockstep_window_cycles,496
srf,bench_memory_stall_cycles,0
srf,bench_store_best_words_per_cycle,1
srf,bench_store_credit_loop_cycles,8
srf,bench_store_credits_best_rate,10
srf,bench_store_credits_full_rate,10
srf,bench_stream_bits_per_cycle,768
srf,cell_area_um2,1738.37
srf,core_area_um2,162557
srf,die_area_um2,164280
srf,excepted_endpoints,0
srf,exceptions,1
srf,hold_slack_ns,0.004797
srf,period_ns,1.06667
srf,power_mw,143.01
srf,setup_slack_ns,0.025523
srf,synth_cells,5570
srf,timed_endpoints,19566
srf,wire_length_um,517053
srf_bank,bench_bank_busy_pct,75.16
srf_bank,bench_cluster_stall_cycles,0
srf_bank,bench_cycles,2135
srf_bank,bench_hold_lead_max_words,17
srf_bank,bench_lockstep_cluster_stall_cycles,0
srf_bank,bench_lockstep_memory_stall_cycles,0
srf_bank,bench_lockstep_window_cycles,496
srf_bank,bench_memory_stall_cycles,0
srf_bank,bench_store_best_words_per_cycle,1
srf_bank,bench_store_credit_loop_cycles,8
srf_bank,bench_store_credits_best_rate,10
srf_bank,bench_store_credits_full_rate,10
srf_bank,bench_stream_bits_per_cycle,768
srf_bank,cell_area_um2,3712.72
srf_bank,core_area_um2,17995.8
srf_bank,die_area_um2,18685
srf_bank,excepted_endpoints,0
srf_bank,exceptions,1
srf_bank,hold_slack_ns,0.009659
srf_bank,period_ns,1.06667
srf_bank,power_mw,33.3276
srf_bank,setup_slack_ns,0.025976
srf_bank,synth_cells,21307
srf_bank,timed_endpoints,23743
srf_bank,wire_length_um,399777
srf_bank_revb,bench_bank_busy_pct,75.16
srf_bank_revb,bench_cluster_stall_cycles,0
srf_bank_revb,bench_cycles,2135
srf_bank_revb,bench_hold_lead_max_words,17
srf_bank_revb,bench_lockstep_cluster_stall_cycles,0
srf_bank_revb,bench_lockstep_memory_stall_cycles,0
srf_bank_revb,bench_lockstep_window_cycles,496
srf_bank_revb,bench_memory_stall_cycles,0
srf_bank_revb,bench_store_best_words_per_cycle,1
srf_bank_revb,bench_store_credit_loop_cycles,8
srf_bank_revb,bench_store_credits_best_rate,10
srf_bank_revb,bench_store_credits_full_rate,10
srf_bank_revb,bench_stream_bits_per_cycle,768
srf_bank_revb,cell_area_um2,3723.72
srf_bank_revb,core_area_um2,17995.8
srf_bank_revb,die_area_um2,18685
srf_bank_revb,excepted_endpoints,0
srf_bank_revb,exceptions,1
srf_bank_revb,hold_slack_ns,0.010018
srf_bank_revb,period_ns,1.06667
srf_bank_revb,power_mw,33.3608
srf_bank_revb,setup_slack_ns,0.01826
srf_bank_revb,synth_cells,21307
srf_bank_revb,timed_endpoints,23743
srf_bank_revb,wire_length_um,400186
srf_hub,bench_bank_busy_pct,75.16
srf_hub,bench_cluster_stall_cycles,0
srf_hub,bench_cycles,2135
srf_hub,bench_hold_lead_max_words,17
srf_hub,bench_lockstep_cluster_stall_cycles,0
srf_hub,bench_lockstep_memory_stall_cycles,0
srf_hub,bench_lockstep_window_cycles,496
srf_hub,bench_memory_stall_cycles,0
srf_hub,bench_store_best_words_per_cycle,1
srf_hub,bench_store_credit_loop_cycles,8
srf_hub,bench_store_credits_best_rate,10
srf_hub,bench_store_credits_full_rate,10
srf_hub,bench_stream_bits_per_cycle,768
srf_hub,cell_area_um2,4795.25
srf_hub,core_area_um2,10031.4
srf_hub,die_area_um2,10494
srf_hub,excepted_endpoints,0
srf_hub,exceptions,1
srf_hub,hold_slack_ns,0.009581
srf_hub,period_ns,1.06667
srf_hub,power_mw,3.65147
srf_hub,setup_slack_ns,0.042258
srf_hub,synth_cells,24945
srf_hub,timed_endpoints,40077
srf_hub,wire_length_um,342504
srf_hub_revb,bench_bank_busy_pct,75.16
srf_hub_revb,bench_cluster_stall_cycles,0
srf_hub_revb,bench_cycles,2135
srf_hub_revb,bench_hold_lead_max_words,17
srf_hub_revb,bench_lockstep_cluster_stall_cycles,0
srf_hub_revb,bench_lockstep_memory_stall_cycles,0
srf_hub_revb,bench_lockstep_window_cycles,496
srf_hub_revb,bench_memory_stall_cycles,0
srf_hub_revb,bench_store_best_words_per_cycle,1
srf_hub_revb,bench_store_credit_loop_cycles,8
srf_hub_revb,bench_store_credits_best_rate,10
srf_hub_revb,bench_store_credits_full_rate,10
srf_hub_revb,bench_stream_bits_per_cycle,768
srf_hub_revb,cell_area_um2,4794.72
srf_hub_revb,core_area_um2,10031.4
srf_hub_revb,die_area_um2,10494
srf_hub_revb,excepted_endpoints,0
srf_hub_revb,exceptions,1
srf_hub_revb,hold_slack_ns,0.00731
srf_hub_revb,period_ns,1.06667
srf_hub_revb,power_mw,3.65207
srf_hub_revb,setup_slack_ns,0.042941
srf_hub_revb,synth_cells,24945
srf_hub_revb,timed_endpoints,40077
srf_hub_revb,wire_length_um,342413
