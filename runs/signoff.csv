name,figure,value
prach_detector,bench_root_cycles,2180
prach_detector,cell_area_um2,14795.8
prach_detector,core_area_um2,55553.8
prach_detector,die_area_um2,57650.7
prach_detector,excepted_endpoints,2730
prach_detector,exceptions,12
prach_detector,hold_slack_ns,0.010008
prach_detector,max_delays_ns,12.6667
prach_detector,period_ns,0.8889
prach_detector,power_mw,175.663
prach_detector,setup_slack_ns,-0.028629
prach_detector,synth_cells,93632
prach_detector,timed_endpoints,49648
prach_detector,wire_length_um,594678
prach_detector_a1,bench_root_cycles,2179
prach_detector_a1,cell_area_um2,14025
prach_detector_a1,core_area_um2,55553.8
prach_detector_a1,die_area_um2,57650.7
prach_detector_a1,excepted_endpoints,2576
prach_detector_a1,exceptions,12
prach_detector_a1,hold_slack_ns,0.009504
prach_detector_a1,max_delays_ns,12.6667
prach_detector_a1,period_ns,0.8889
prach_detector_a1,power_mw,173.167
prach_detector_a1,setup_slack_ns,-0.015686
prach_detector_a1,synth_cells,89570
prach_detector_a1,timed_endpoints,46751
prach_detector_a1,wire_length_um,563259
