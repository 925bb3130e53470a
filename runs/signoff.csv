name,figure,value
talc_hpe,bench_bytes_per_cycle,32
talc_hpe,bench_bytes_per_cycle_64,32
talc_hpe,bench_bytes_per_cycle_8,32
talc_hpe,bench_bytes_per_cycle_bank_shared,19.85
talc_hpe,bench_bytes_per_cycle_bank_stride,23.27
talc_hpe,bench_bytes_per_cycle_export,32
talc_hpe,bench_bytes_per_cycle_mixed,32
talc_hpe,bench_bytes_per_cycle_readout,32
talc_hpe,bench_bytes_per_cycle_segment,8.36
talc_hpe,bench_bytes_per_cycle_segment_4,8.32
talc_hpe,bench_cycles,7957
talc_hpe,cell_area_um2,22162.2
talc_hpe,core_area_um2,62263.9
talc_hpe,die_area_um2,63385.5
talc_hpe,die_aspect,1.4
talc_hpe,excepted_endpoints,344
talc_hpe,exceptions,8
talc_hpe,hold_slack_ns,0.007341
talc_hpe,max_delays_ns,0.8695
talc_hpe,period_ns,0.8695
talc_hpe,power_mw,101.778
talc_hpe,setup_slack_ns,0.016243
talc_hpe,synth_cells,114941
talc_hpe,timed_endpoints,107850
talc_hpe,wire_length_um,1.27344e+06
