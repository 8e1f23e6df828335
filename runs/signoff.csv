name,figure,value
are_slice,bench_bf16_accumulate_cycles,9
are_slice,bench_bf16_cycles_per_block,4.011
are_slice,bench_bf16_cycles_per_block_start_ns,217.942
are_slice,bench_bf16_cycles_per_block_stop_ns,3721.21
are_slice,bench_fp32_accumulate_cycles,11
are_slice,bench_fp32_cycles_per_block,4.035
are_slice,bench_fp32_cycles_per_block_start_ns,217.942
are_slice,bench_fp32_cycles_per_block_stop_ns,1980.24
are_slice,bench_same_slot_four_peers,4.172
are_slice,bench_same_slot_four_peers_start_ns,710.123
are_slice,bench_same_slot_four_peers_stop_ns,937.874
are_slice,bench_same_slot_fp32_offset,5.812
are_slice,bench_same_slot_fp32_offset_start_ns,1828.41
are_slice,bench_same_slot_fp32_offset_stop_ns,1907.73
are_slice,bench_same_slot_fp32_one_slot,4.406
are_slice,bench_same_slot_fp32_one_slot_start_ns,1690.22
are_slice,bench_same_slot_fp32_one_slot_stop_ns,1810.49
are_slice,bench_same_slot_offsets,4.375
are_slice,bench_same_slot_offsets_start_ns,354.422
are_slice,bench_same_slot_offsets_stop_ns,473.842
are_slice,bench_same_slot_one_slot,4.344
are_slice,bench_same_slot_one_slot_start_ns,217.942
are_slice,bench_same_slot_one_slot_stop_ns,336.509
are_slice,bench_same_slot_wrap,4.086
are_slice,bench_same_slot_wrap_start_ns,1089.71
are_slice,bench_same_slot_wrap_stop_ns,1535.83
are_slice,cell_area_um2,7960.9
are_slice,core_area_um2,22189.6
are_slice,die_area_um2,23514.6
are_slice,excepted_endpoints,459
are_slice,exceptions,14
are_slice,hold_slack_ns,0.004262
are_slice,max_delays_ns,0.853
are_slice,period_ns,0.853
are_slice,power_mw,79.8146
are_slice,setup_slack_ns,0.073897
are_slice,synth_cells,44386
are_slice,timed_endpoints,46086
are_slice,wire_length_um,303724
are_slice_1250,bench_bf16_accumulate_cycles,9
are_slice_1250,bench_bf16_cycles_per_block,4.011
are_slice_1250,bench_bf16_cycles_per_block_start_ns,217.942
are_slice_1250,bench_bf16_cycles_per_block_stop_ns,3721.21
are_slice_1250,bench_fp32_accumulate_cycles,11
are_slice_1250,bench_fp32_cycles_per_block,4.035
are_slice_1250,bench_fp32_cycles_per_block_start_ns,217.942
are_slice_1250,bench_fp32_cycles_per_block_stop_ns,1980.24
are_slice_1250,bench_same_slot_four_peers,4.172
are_slice_1250,bench_same_slot_four_peers_start_ns,710.123
are_slice_1250,bench_same_slot_four_peers_stop_ns,937.874
are_slice_1250,bench_same_slot_fp32_offset,5.812
are_slice_1250,bench_same_slot_fp32_offset_start_ns,1828.41
are_slice_1250,bench_same_slot_fp32_offset_stop_ns,1907.73
are_slice_1250,bench_same_slot_fp32_one_slot,4.406
are_slice_1250,bench_same_slot_fp32_one_slot_start_ns,1690.22
are_slice_1250,bench_same_slot_fp32_one_slot_stop_ns,1810.49
are_slice_1250,bench_same_slot_offsets,4.375
are_slice_1250,bench_same_slot_offsets_start_ns,354.422
are_slice_1250,bench_same_slot_offsets_stop_ns,473.842
are_slice_1250,bench_same_slot_one_slot,4.344
are_slice_1250,bench_same_slot_one_slot_start_ns,217.942
are_slice_1250,bench_same_slot_one_slot_stop_ns,336.509
are_slice_1250,bench_same_slot_wrap,4.086
are_slice_1250,bench_same_slot_wrap_start_ns,1089.71
are_slice_1250,bench_same_slot_wrap_stop_ns,1535.83
are_slice_1250,cell_area_um2,7960.9
are_slice_1250,core_area_um2,22189.6
are_slice_1250,die_area_um2,23514.6
are_slice_1250,excepted_endpoints,459
are_slice_1250,exceptions,14
are_slice_1250,hold_slack_ns,0.004262
are_slice_1250,max_delays_ns,0.8
are_slice_1250,period_ns,0.8
are_slice_1250,power_mw,84.1947
are_slice_1250,setup_slack_ns,0.020897
are_slice_1250,synth_cells,44386
are_slice_1250,timed_endpoints,46086
are_slice_1250,wire_length_um,303724
