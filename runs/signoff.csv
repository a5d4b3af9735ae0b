name,figure,value
calendula_rly,bench_core_period_10g_ps,2134
calendula_rly,bench_core_reset_cycles_checked,2245
calendula_rly,bench_core_reset_last_high_cycle,2
calendula_rly,bench_min_core_clk_phase_ps,427
calendula_rly,bench_mode_switches,40
calendula_rly,bench_owd_frames_checked,114
calendula_rly,bench_release_wait_max_cycles,18
calendula_rly,bench_release_wait_min_cycles,11
calendula_rly,bench_release_words_per_kcycle,1000
calendula_rly,bench_renumbered_frames,72
calendula_rly,bench_ring_words_checked,2619
calendula_rly,bench_rows_used_max,256
calendula_rly,bench_rx_bad_frames,74
calendula_rly,bench_shift_ring_words_checked,1422
calendula_rly,bench_tx_idle_words_between_frames,16
calendula_rly,cell_area_um2,19407.2
calendula_rly,core_area_um2,61393.2
calendula_rly,die_area_um2,62498.5
calendula_rly,excepted_endpoints,8847
calendula_rly,exceptions,20
calendula_rly,hold_slack_ns,0.005671
calendula_rly,max_delays_ns,0.6
calendula_rly,period_ns,0.853334
calendula_rly,power_mw,133.166
calendula_rly,setup_slack_ns,0.005849
calendula_rly,synth_cells,97620
calendula_rly,timed_endpoints,165525
calendula_rly,wire_length_um,919217
