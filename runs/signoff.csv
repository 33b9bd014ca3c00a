name,figure,value
abarb_part,bench_capture_latency_cycles,3
abarb_part,bench_in_sequence_latency_cycles,8
abarb_part,bench_line_rate_permille,1000
abarb_part,cell_area_um2,3809.91
abarb_part,core_area_um2,17694.2
abarb_part,die_area_um2,17995.2
abarb_part,excepted_endpoints,1324
abarb_part,exceptions,6
abarb_part,hold_slack_ns,0.000609
abarb_part,max_delays_ns,1.176
abarb_part,period_ns,1.176
abarb_part,power_mw,44.5849
abarb_part,setup_slack_ns,0.028551
abarb_part,synth_cells,20608
abarb_part,timed_endpoints,24522
abarb_part,wire_length_um,207810
abarb_part_eco1,bench_capture_latency_cycles,3
abarb_part_eco1,bench_in_sequence_latency_cycles,8
abarb_part_eco1,bench_line_rate_permille,1000
abarb_part_eco1,bench_single_unit_records_per_2000_cycles,1000
abarb_part_eco1,cell_area_um2,3896.72
abarb_part_eco1,core_area_um2,17694.2
abarb_part_eco1,die_area_um2,17995.2
abarb_part_eco1,excepted_endpoints,1324
abarb_part_eco1,exceptions,6
abarb_part_eco1,hold_slack_ns,0.00519
abarb_part_eco1,max_delays_ns,1.176
abarb_part_eco1,period_ns,1.176
abarb_part_eco1,power_mw,44.7938
abarb_part_eco1,setup_slack_ns,0.012154
abarb_part_eco1,synth_cells,20975
abarb_part_eco1,timed_endpoints,24566
abarb_part_eco1,wire_length_um,218763
abarb_top,bench_capture_latency_cycles,3
abarb_top,bench_in_sequence_latency_cycles,8
abarb_top,bench_line_rate_permille,1000
abarb_top,cell_area_um2,8005.63
abarb_top,core_area_um2,153080
abarb_top,die_area_um2,154793
abarb_top,excepted_endpoints,704
abarb_top,exceptions,8
abarb_top,hold_slack_ns,0.003003
abarb_top,max_delays_ns,1.176
abarb_top,period_ns,1.176
abarb_top,power_mw,292.379
abarb_top,setup_slack_ns,0.026773
abarb_top,synth_cells,26551
abarb_top,timed_endpoints,61294
abarb_top,wire_length_um,1.21262e+06
abarb_top_eco1,bench_capture_latency_cycles,3
abarb_top_eco1,bench_in_sequence_latency_cycles,8
abarb_top_eco1,bench_line_rate_permille,1000
abarb_top_eco1,bench_single_unit_records_per_2000_cycles,1000
abarb_top_eco1,cell_area_um2,8005.63
abarb_top_eco1,core_area_um2,153080
abarb_top_eco1,die_area_um2,154793
abarb_top_eco1,excepted_endpoints,704
abarb_top_eco1,exceptions,8
abarb_top_eco1,hold_slack_ns,0.003003
abarb_top_eco1,max_delays_ns,1.176
abarb_top_eco1,period_ns,1.176
abarb_top_eco1,power_mw,293.639
abarb_top_eco1,setup_slack_ns,0.026773
abarb_top_eco1,synth_cells,26551
abarb_top_eco1,timed_endpoints,61294
abarb_top_eco1,wire_length_um,1.21262e+06
