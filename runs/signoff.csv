name,figure,value
mvs_lane,bench_survivor_cycles,2048
mvs_lane,cell_area_um2,4794.2
mvs_lane,core_area_um2,18544.7
mvs_lane,die_area_um2,18678.7
mvs_lane,excepted_endpoints,0
mvs_lane,exceptions,1
mvs_lane,hold_slack_ns,-0.048177
mvs_lane,period_ns,0.909
mvs_lane,power_mw,47.0395
mvs_lane,setup_slack_ns,-0.171447
mvs_lane,synth_cells,32474
mvs_lane,timed_endpoints,22026
mvs_lane,wire_length_um,388181
