name,figure,value
pds_lane,cell_area_um2,467449
pds_lane,core_area_um2,1.86758e+06
pds_lane,die_area_um2,1.86758e+06
pds_lane,excepted_endpoints,0
pds_lane,exceptions,4
pds_lane,hold_slack_ns,0.10149
pds_lane,period_ns,8.695
pds_lane,power_mw,21.2111
pds_lane,setup_slack_ns,0.339226
pds_lane,synth_cells,12224
pds_lane,timed_endpoints,25184
pds_lane,wire_length_um,1.67533e+06
pds_lane_eco2,cell_area_um2,472559
pds_lane_eco2,core_area_um2,1.86758e+06
pds_lane_eco2,die_area_um2,1.86758e+06
pds_lane_eco2,excepted_endpoints,0
pds_lane_eco2,exceptions,4
pds_lane_eco2,hold_slack_ns,0.101076
pds_lane_eco2,period_ns,8.695
pds_lane_eco2,power_mw,21.2135
pds_lane_eco2,setup_slack_ns,0.338971
pds_lane_eco2,synth_cells,12224
pds_lane_eco2,timed_endpoints,25184
pds_lane_eco2,wire_length_um,1.6795e+06
pds_top,bench_line_latency_cycles,10
pds_top,bench_pass_pixels_per_cycle,4
pds_top,bench_pixels_per_cycle,4
pds_top,bench_underrun_cycles,0
pds_top,cell_area_um2,409419
pds_top,core_area_um2,1.41759e+07
pds_top,die_area_um2,1.41887e+07
pds_top,excepted_endpoints,66
pds_top,exceptions,8
pds_top,hold_slack_ns,0.090925
pds_top,max_delays_ns,12
pds_top,period_ns,8.695
pds_top,power_mw,101.679
pds_top,setup_slack_ns,0.415581
pds_top,synth_cells,11660
pds_top,timed_endpoints,13793
pds_top,wire_length_um,3.02366e+06
pds_top_eco1,bench_line_latency_cycles,10
pds_top_eco1,bench_pass_pixels_per_cycle,4
pds_top_eco1,bench_pixels_per_cycle,4
pds_top_eco1,bench_underrun_cycles,0
pds_top_eco1,cell_area_um2,409862
pds_top_eco1,core_area_um2,1.41759e+07
pds_top_eco1,die_area_um2,1.41887e+07
pds_top_eco1,excepted_endpoints,66
pds_top_eco1,exceptions,8
pds_top_eco1,hold_slack_ns,0.092053
pds_top_eco1,max_delays_ns,12
pds_top_eco1,period_ns,8.695
pds_top_eco1,power_mw,101.687
pds_top_eco1,setup_slack_ns,0.415574
pds_top_eco1,synth_cells,11732
pds_top_eco1,timed_endpoints,13809
pds_top_eco1,wire_length_um,3.02561e+06
pds_top_eco2,bench_line_latency_cycles,10
pds_top_eco2,bench_pass_pixels_per_cycle,4
pds_top_eco2,bench_pixels_per_cycle,4
pds_top_eco2,bench_underrun_cycles,0
pds_top_eco2,cell_area_um2,417526
pds_top_eco2,core_area_um2,1.41759e+07
pds_top_eco2,die_area_um2,1.41887e+07
pds_top_eco2,excepted_endpoints,66
pds_top_eco2,exceptions,8
pds_top_eco2,hold_slack_ns,0.092033
pds_top_eco2,max_delays_ns,12
pds_top_eco2,period_ns,8.695
pds_top_eco2,power_mw,101.698
pds_top_eco2,setup_slack_ns,0.413067
pds_top_eco2,synth_cells,11732
pds_top_eco2,timed_endpoints,13809
pds_top_eco2,wire_length_um,3.02949e+06
pds_top_eco3,bench_line_latency_cycles,10
pds_top_eco3,bench_pass_pixels_per_cycle,4
pds_top_eco3,bench_pixels_per_cycle,4
pds_top_eco3,bench_underrun_cycles,0
pds_top_eco3,cell_area_um2,417526
pds_top_eco3,core_area_um2,1.41759e+07
pds_top_eco3,die_area_um2,1.41887e+07
pds_top_eco3,excepted_endpoints,66
pds_top_eco3,exceptions,8
pds_top_eco3,hold_slack_ns,0.092033
pds_top_eco3,max_delays_ns,12
pds_top_eco3,period_ns,8.695
pds_top_eco3,power_mw,101.698
pds_top_eco3,setup_slack_ns,0.413067
pds_top_eco3,synth_cells,11732
pds_top_eco3,timed_endpoints,13809
pds_top_eco3,wire_length_um,3.02949e+06
pds_top_eco4,bench_line_latency_cycles,10
pds_top_eco4,bench_pass_pixels_per_cycle,4
pds_top_eco4,bench_pixels_per_cycle,4
pds_top_eco4,bench_underrun_cycles,0
pds_top_eco4,cell_area_um2,417526
pds_top_eco4,core_area_um2,1.41759e+07
pds_top_eco4,die_area_um2,1.41887e+07
pds_top_eco4,excepted_endpoints,66
pds_top_eco4,exceptions,8
pds_top_eco4,hold_slack_ns,0.092031
pds_top_eco4,max_delays_ns,12
pds_top_eco4,period_ns,8.695
pds_top_eco4,power_mw,101.705
pds_top_eco4,setup_slack_ns,0.413134
pds_top_eco4,synth_cells,11650
pds_top_eco4,timed_endpoints,13815
pds_top_eco4,wire_length_um,3.03381e+06
pds_top_r15,bench_line_latency_cycles,10
pds_top_r15,bench_pass_pixels_per_cycle,4
pds_top_r15,bench_pixels_per_cycle,4
pds_top_r15,bench_underrun_cycles,0
pds_top_r15,cell_area_um2,474906
pds_top_r15,core_area_um2,1.41759e+07
pds_top_r15,die_area_um2,1.41887e+07
pds_top_r15,excepted_endpoints,198
pds_top_r15,exceptions,10
pds_top_r15,hold_slack_ns,0.09624
pds_top_r15,max_delays_ns,16.3
pds_top_r15,period_ns,8.695
pds_top_r15,power_mw,104.192
pds_top_r15,setup_slack_ns,0.206702
pds_top_r15,synth_cells,15650
pds_top_r15,timed_endpoints,15610
pds_top_r15,wire_length_um,3.29496e+06
pds_top_r16,bench_line_latency_cycles,10
pds_top_r16,bench_pass_pixels_per_cycle,4
pds_top_r16,bench_pixels_per_cycle,4
pds_top_r16,bench_underrun_cycles,0
pds_top_r16,cell_area_um2,474906
pds_top_r16,core_area_um2,1.41759e+07
pds_top_r16,die_area_um2,1.41887e+07
pds_top_r16,excepted_endpoints,198
pds_top_r16,exceptions,10
pds_top_r16,hold_slack_ns,0.09624
pds_top_r16,max_delays_ns,16.3
pds_top_r16,period_ns,8.695
pds_top_r16,power_mw,104.196
pds_top_r16,setup_slack_ns,0.21432
pds_top_r16,synth_cells,15512
pds_top_r16,timed_endpoints,15610
pds_top_r16,wire_length_um,3.30015e+06
pds_top_r17,bench_line_latency_cycles,10
pds_top_r17,bench_pass_pixels_per_cycle,4
pds_top_r17,bench_pixels_per_cycle,4
pds_top_r17,bench_underrun_cycles,0
pds_top_r17,cell_area_um2,474906
pds_top_r17,core_area_um2,1.41759e+07
pds_top_r17,die_area_um2,1.41887e+07
pds_top_r17,excepted_endpoints,198
pds_top_r17,exceptions,10
pds_top_r17,hold_slack_ns,0.09624
pds_top_r17,max_delays_ns,16.3
pds_top_r17,period_ns,8.695
pds_top_r17,power_mw,104.196
pds_top_r17,setup_slack_ns,0.214653
pds_top_r17,synth_cells,15570
pds_top_r17,timed_endpoints,15608
pds_top_r17,wire_length_um,3.29991e+06
pds_top_r18,bench_line_latency_cycles,10
pds_top_r18,bench_pass_pixels_per_cycle,4
pds_top_r18,bench_pixels_per_cycle,4
pds_top_r18,bench_underrun_cycles,0
pds_top_r18,cell_area_um2,482402
pds_top_r18,core_area_um2,1.41759e+07
pds_top_r18,die_area_um2,1.41887e+07
pds_top_r18,excepted_endpoints,198
pds_top_r18,exceptions,10
pds_top_r18,hold_slack_ns,0.092771
pds_top_r18,max_delays_ns,16.3
pds_top_r18,period_ns,8.695
pds_top_r18,power_mw,104.221
pds_top_r18,setup_slack_ns,0.296188
pds_top_r18,synth_cells,15570
pds_top_r18,timed_endpoints,15608
pds_top_r18,wire_length_um,3.34401e+06
