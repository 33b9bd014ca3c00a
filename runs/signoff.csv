name,figure,value
abarb_part,bench_capture_latency_cycles,3
abarb_part,bench_in_sequence_latency_cycles,8
abarb_part,bench_line_rate_permille,1000
abarb_part,cell_area_um2,3798.88
abarb_part,core_area_um2,17694.2
abarb_part,die_area_um2,17995.2
abarb_part,excepted_endpoints,1324
abarb_part,exceptions,6
abarb_part,hold_slack_ns,0.000288
abarb_part,max_delays_ns,1.176
abarb_part,period_ns,1.176
abarb_part,power_mw,45.179
abarb_part,setup_slack_ns,0.005986
abarb_part,synth_cells,20608
abarb_part,timed_endpoints,24522
abarb_part,wire_length_um,207234
