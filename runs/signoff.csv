name,figure,value
brx_lane,bench_burst_cycles_per_word,1
brx_lane,bench_cycles,29414
brx_lane,bench_lane_clocks_per_cell,53
brx_lane,bench_lane_to_first_word_cycles,23.7
brx_lane,bench_lane_to_tlast_cycles,32.6
brx_lane,cell_area_um2,341272
brx_lane,core_area_um2,1.79551e+06
brx_lane,die_area_um2,1.85366e+06
brx_lane,excepted_endpoints,90
brx_lane,exceptions,16
brx_lane,hold_slack_ns,0.049535
brx_lane,max_delays_ns,5
brx_lane,period_ns,10
brx_lane,power_mw,7.78983
brx_lane,setup_slack_ns,1.1534
brx_lane,synth_cells,13245
brx_lane,timed_endpoints,15410
brx_lane,wire_length_um,1.18016e+06
brx_top,bench_burst_cycles_per_word,1
brx_top,bench_cycles,29414
brx_top,bench_lane_clocks_per_cell,53
brx_top,bench_lane_to_first_word_cycles,23.7
brx_top,bench_lane_to_tlast_cycles,32.6
brx_top,cell_area_um2,1.78075e+06
brx_top,core_area_um2,1.10043e+07
brx_top,die_area_um2,1.13138e+07
brx_top,excepted_endpoints,356
brx_top,exceptions,20
brx_top,hold_slack_ns,-0.000509
brx_top,max_delays_ns,5
brx_top,period_ns,10
brx_top,power_mw,60.1389
brx_top,setup_slack_ns,-0.169421
brx_top,synth_cells,48633
brx_top,timed_endpoints,72544
brx_top,wire_length_um,6.23509e+06
