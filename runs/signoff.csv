name,figure,value
prach_detector,bench_root_cycles,2180
prach_detector,cell_area_um2,14895.6
prach_detector,core_area_um2,55553.8
prach_detector,die_area_um2,57650.7
prach_detector,excepted_endpoints,2732
prach_detector,exceptions,12
prach_detector,hold_slack_ns,0.003834
prach_detector,max_delays_ns,12.6667
prach_detector,period_ns,0.8889
prach_detector,power_mw,175.394
prach_detector,setup_slack_ns,-0.000848
prach_detector,synth_cells,94846
prach_detector,timed_endpoints,50140
prach_detector,wire_length_um,595972
prach_detector_a1,bench_root_cycles,2180
prach_detector_a1,cell_area_um2,14911.6
prach_detector_a1,core_area_um2,55553.8
prach_detector_a1,die_area_um2,57650.7
prach_detector_a1,excepted_endpoints,2734
prach_detector_a1,exceptions,12
prach_detector_a1,hold_slack_ns,-0.002226
prach_detector_a1,max_delays_ns,12.6667
prach_detector_a1,period_ns,0.8889
prach_detector_a1,power_mw,175.567
prach_detector_a1,setup_slack_ns,-0.053974
prach_detector_a1,synth_cells,94535
prach_detector_a1,timed_endpoints,50110
prach_detector_a1,wire_length_um,597989
