name,figure,value
talc_hpe,bench_bytes_per_cycle,32
talc_hpe,bench_bytes_per_cycle_10,32
talc_hpe,bench_bytes_per_cycle_11,29.33
talc_hpe,bench_bytes_per_cycle_12,32
talc_hpe,bench_bytes_per_cycle_12_pairs,32
talc_hpe,bench_bytes_per_cycle_16,30.12
talc_hpe,bench_bytes_per_cycle_16_body,30.12
talc_hpe,bench_bytes_per_cycle_20,32
talc_hpe,bench_bytes_per_cycle_4,32
talc_hpe,bench_bytes_per_cycle_5,32
talc_hpe,bench_bytes_per_cycle_6,24
talc_hpe,bench_bytes_per_cycle_64,32
talc_hpe,bench_bytes_per_cycle_7,28
talc_hpe,bench_bytes_per_cycle_8,32
talc_hpe,bench_bytes_per_cycle_9,32
talc_hpe,bench_bytes_per_cycle_bank_shared,30.12
talc_hpe,bench_bytes_per_cycle_bank_stride,30.12
talc_hpe,bench_bytes_per_cycle_dense_a,32
talc_hpe,bench_bytes_per_cycle_dense_b,32
talc_hpe,bench_bytes_per_cycle_dense_half_4,32
talc_hpe,bench_bytes_per_cycle_dense_half_8,32
talc_hpe,bench_bytes_per_cycle_dense_set_1,32
talc_hpe,bench_bytes_per_cycle_dense_set_2,32
talc_hpe,bench_bytes_per_cycle_dense_set_3,32
talc_hpe,bench_bytes_per_cycle_dense_set_4,32
talc_hpe,bench_bytes_per_cycle_dense_uneven,32
talc_hpe,bench_bytes_per_cycle_eight_pairs,32
talc_hpe,bench_bytes_per_cycle_eight_pairs_after_four,32
talc_hpe,bench_bytes_per_cycle_eight_resumed,31.75
talc_hpe,bench_bytes_per_cycle_export,32
talc_hpe,bench_bytes_per_cycle_interleaved,22.98
talc_hpe,bench_bytes_per_cycle_mixed,32
talc_hpe,bench_bytes_per_cycle_nine_after_ten,32
talc_hpe,bench_bytes_per_cycle_nine_pairs,32
talc_hpe,bench_bytes_per_cycle_nine_pairs_after_eight,32
talc_hpe,bench_bytes_per_cycle_other,32
talc_hpe,bench_bytes_per_cycle_pairs_no_gap,32
talc_hpe,bench_bytes_per_cycle_readout,32
talc_hpe,bench_bytes_per_cycle_segment,8.36
talc_hpe,bench_bytes_per_cycle_segment_4,8.32
talc_hpe,bench_bytes_per_cycle_six_after_stop,24.25
talc_hpe,bench_bytes_per_cycle_sixteen_after_fifteen,29.04
talc_hpe,bench_cycles,23606
talc_hpe,cell_area_um2,22872.6
talc_hpe,core_area_um2,63362.1
talc_hpe,die_area_um2,63385.5
talc_hpe,die_aspect,1.4
talc_hpe,excepted_endpoints,372
talc_hpe,exceptions,8
talc_hpe,hold_slack_ns,0.004343
talc_hpe,max_delays_ns,0.8695
talc_hpe,period_ns,0.8695
talc_hpe,power_mw,151.521
talc_hpe,setup_slack_ns,0.022473
talc_hpe,synth_cells,118113
talc_hpe,timed_endpoints,125833
talc_hpe,wire_length_um,1.16824e+06
