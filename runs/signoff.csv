name,figure,value
talc_hpe,bench_bytes_per_cycle,32
talc_hpe,bench_bytes_per_cycle_10,26.67
talc_hpe,bench_bytes_per_cycle_11,29.33
talc_hpe,bench_bytes_per_cycle_12,32
talc_hpe,bench_bytes_per_cycle_16,25.6
talc_hpe,bench_bytes_per_cycle_20,32
talc_hpe,bench_bytes_per_cycle_4,32
talc_hpe,bench_bytes_per_cycle_5,20
talc_hpe,bench_bytes_per_cycle_6,24
talc_hpe,bench_bytes_per_cycle_64,32
talc_hpe,bench_bytes_per_cycle_7,28
talc_hpe,bench_bytes_per_cycle_8,32
talc_hpe,bench_bytes_per_cycle_9,24
talc_hpe,bench_bytes_per_cycle_bank_shared,19.37
talc_hpe,bench_bytes_per_cycle_bank_stride,22.99
talc_hpe,bench_bytes_per_cycle_eight_pairs,32
talc_hpe,bench_bytes_per_cycle_eight_resumed,29.9
talc_hpe,bench_bytes_per_cycle_export,32
talc_hpe,bench_bytes_per_cycle_interleaved,20.44
talc_hpe,bench_bytes_per_cycle_mixed,32
talc_hpe,bench_bytes_per_cycle_nine_pairs,24
talc_hpe,bench_bytes_per_cycle_readout,32
talc_hpe,bench_bytes_per_cycle_segment,8.36
talc_hpe,bench_bytes_per_cycle_segment_4,8.32
talc_hpe,bench_bytes_per_cycle_six_after_stop,23.65
talc_hpe,bench_cycles,7957
talc_hpe,cell_area_um2,21510.6
talc_hpe,core_area_um2,62263.9
talc_hpe,die_area_um2,63385.5
talc_hpe,die_aspect,1.4
talc_hpe,excepted_endpoints,372
talc_hpe,exceptions,8
talc_hpe,hold_slack_ns,0.007653
talc_hpe,max_delays_ns,0.8695
talc_hpe,period_ns,0.8695
talc_hpe,power_mw,97.7708
talc_hpe,setup_slack_ns,0.014581
talc_hpe,synth_cells,115300
talc_hpe,timed_endpoints,111152
talc_hpe,wire_length_um,1.27189e+06
