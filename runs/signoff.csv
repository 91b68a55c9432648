name,figure,value
bernina_cse,bench_restore_gang_gap_cycles,0
bernina_cse,bench_restore_latency_cycles,5
bernina_cse,bench_restore_lines_per_kcycle,1000
bernina_cse,bench_save_gang_gap_cycles,0
bernina_cse,bench_save_latency_cycles,5
bernina_cse,bench_save_lines_per_kcycle,1000
bernina_cse,cell_area_um2,22525.7
bernina_cse,core_area_um2,61403.8
bernina_cse,die_area_um2,62494.1
bernina_cse,die_aspect,1.39612
bernina_cse,excepted_endpoints,0
bernina_cse,exceptions,2
bernina_cse,hold_slack_ns,0.002771
bernina_cse,period_ns,1.176
bernina_cse,power_mw,187.003
bernina_cse,setup_slack_ns,0.023493
bernina_cse,synth_cells,116542
bernina_cse,timed_endpoints,122104
bernina_cse,wire_length_um,1.80405e+06
