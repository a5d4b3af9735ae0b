name,figure,value
calendula_rly,bench_add_frames_ahead_of_transit,16
calendula_rly,bench_add_frames_sent_directly_after_term,16
calendula_rly,bench_add_frames_taken_into_transit,2
calendula_rly,bench_core_period_10g_ps,2134
calendula_rly,bench_core_reset_cycles_checked,2245
calendula_rly,bench_core_reset_last_high_cycle,0
calendula_rly,bench_min_core_clk_phase_ps,427
calendula_rly,bench_mode_switches,40
calendula_rly,bench_owd_frames_checked,2598
calendula_rly,bench_register_pair_widest_step_ps,640
calendula_rly,bench_release_wait_max_cycles,18
calendula_rly,bench_release_wait_min_cycles,11
calendula_rly,bench_release_words_per_kcycle,1000
calendula_rly,bench_renumbered_frames,108
calendula_rly,bench_ring_words_checked,2619
calendula_rly,bench_rows_used_max,256
calendula_rly,bench_rx_bad_frames,74
calendula_rly,bench_seq_read_resets_while_crossing,3
calendula_rly,bench_shift_ring_words_checked,1422
calendula_rly,bench_transit_delay_fall_words,22
calendula_rly,bench_transit_delay_peak_words,275
calendula_rly,bench_transit_frames_in_error_txe,15
calendula_rly,bench_transit_frames_in_error_txw,16
calendula_rly,bench_tx_frames_followed_directly,53
calendula_rly,cell_area_um2,20392
calendula_rly,core_area_um2,61393.2
calendula_rly,die_area_um2,62498.5
calendula_rly,excepted_endpoints,8873
calendula_rly,exceptions,20
calendula_rly,hold_slack_ns,-0.01262
calendula_rly,max_delays_ns,0.6
calendula_rly,period_ns,0.853334
calendula_rly,power_mw,151.934
calendula_rly,setup_slack_ns,0.00501
calendula_rly,synth_cells,98872
calendula_rly,timed_endpoints,167938
calendula_rly,wire_length_um,965178
