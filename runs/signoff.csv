name,figure,value
mvs_lane,bench_survivor_cycles,2048
mvs_lane,cell_area_um2,4894.29
mvs_lane,core_area_um2,18544.7
mvs_lane,die_area_um2,18678.7
mvs_lane,excepted_endpoints,0
mvs_lane,exceptions,1
mvs_lane,hold_slack_ns,0.005525
mvs_lane,period_ns,0.909
mvs_lane,power_mw,47.5618
mvs_lane,setup_slack_ns,0.01861
mvs_lane,synth_cells,32474
mvs_lane,timed_endpoints,22026
mvs_lane,wire_length_um,386479
mvs_lane_eco,bench_survivor_cycles,2048
mvs_lane_eco,cell_area_um2,4898.02
mvs_lane_eco,core_area_um2,18544.7
mvs_lane_eco,die_area_um2,18678.7
mvs_lane_eco,excepted_endpoints,0
mvs_lane_eco,exceptions,1
mvs_lane_eco,hold_slack_ns,0.004775
mvs_lane_eco,period_ns,0.909
mvs_lane_eco,power_mw,48.0174
mvs_lane_eco,setup_slack_ns,0.011238
mvs_lane_eco,synth_cells,32474
mvs_lane_eco,timed_endpoints,22026
mvs_lane_eco,wire_length_um,386408
mvs_top,bench_decision_cycles,8
mvs_top,bench_prune_cycles_per_ktoken,1000
mvs_top,bench_survivor_cycles,2048
mvs_top,cell_area_um2,6182.68
mvs_top,core_area_um2,129669
mvs_top,die_area_um2,129921
mvs_top,excepted_endpoints,452
mvs_top,exceptions,7
mvs_top,hold_slack_ns,-0.030654
mvs_top,max_delays_ns,10.909
mvs_top,period_ns,0.909
mvs_top,power_mw,268.898
mvs_top,setup_slack_ns,-0.141833
mvs_top,synth_cells,35618
mvs_top,timed_endpoints,34024
mvs_top,wire_length_um,873455
mvs_top_eco,bench_decision_cycles,8
mvs_top_eco,bench_prune_cycles_per_ktoken,1000
mvs_top_eco,bench_survivor_cycles,2048
mvs_top_eco,cell_area_um2,6198.86
mvs_top_eco,core_area_um2,129669
mvs_top_eco,die_area_um2,129921
mvs_top_eco,excepted_endpoints,452
mvs_top_eco,exceptions,7
mvs_top_eco,hold_slack_ns,-0.020741
mvs_top_eco,max_delays_ns,10.909
mvs_top_eco,period_ns,0.909
mvs_top_eco,power_mw,271.17
mvs_top_eco,setup_slack_ns,-0.172374
mvs_top_eco,synth_cells,35618
mvs_top_eco,timed_endpoints,34024
mvs_top_eco,wire_length_um,872449
