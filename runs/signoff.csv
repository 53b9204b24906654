name,figure,value
elorn_esu,bench_alternating_segment_elements_per_100_cycles,400
elorn_esu,bench_alternating_spread_elements_per_100_cycles,800
elorn_esu,bench_random_elements_per_100_cycles,465
elorn_esu,bench_result_latency_cycles,93
elorn_esu,bench_segment_elements_per_100_cycles,400
elorn_esu,bench_spread_elements_per_100_cycles,800
elorn_esu,cell_area_um2,9246.93
elorn_esu,core_area_um2,117573
elorn_esu,die_area_um2,119150
elorn_esu,excepted_endpoints,324
elorn_esu,exceptions,12
elorn_esu,hold_slack_ns,0.007218
elorn_esu,max_delays_ns,10.943
elorn_esu,period_ns,0.943
elorn_esu,power_mw,164.643
elorn_esu,setup_slack_ns,0.01633
elorn_esu,synth_cells,61379
elorn_esu,timed_endpoints,75812
elorn_esu,wire_length_um,668689
esu_bank,bench_alternating_segment_elements_per_100_cycles,400
esu_bank,bench_alternating_spread_elements_per_100_cycles,800
esu_bank,bench_random_elements_per_100_cycles,465
esu_bank,bench_result_latency_cycles,93
esu_bank,bench_segment_elements_per_100_cycles,400
esu_bank,bench_spread_elements_per_100_cycles,800
esu_bank,cell_area_um2,4350.57
esu_bank,core_area_um2,11371.8
esu_bank,die_area_um2,11842.3
esu_bank,excepted_endpoints,0
esu_bank,exceptions,5
esu_bank,hold_slack_ns,0.014149
esu_bank,period_ns,0.943
esu_bank,power_mw,20.3543
esu_bank,setup_slack_ns,0.01008
esu_bank,synth_cells,29378
esu_bank,timed_endpoints,28572
esu_bank,wire_length_um,214452
