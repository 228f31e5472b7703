name,figure,value
prach_detector,bench_root_cycles,2179
prach_detector,cell_area_um2,14720.1
prach_detector,core_area_um2,55553.8
prach_detector,die_area_um2,57650.7
prach_detector,excepted_endpoints,2536
prach_detector,exceptions,12
prach_detector,hold_slack_ns,-0.013971
prach_detector,max_delays_ns,12.6667
prach_detector,period_ns,0.8889
prach_detector,power_mw,174.877
prach_detector,setup_slack_ns,-0.227023
prach_detector,synth_cells,88423
prach_detector,timed_endpoints,46332
prach_detector,wire_length_um,579636
