name,figure,value
ffbp_engine,bench_child_per_kcycle,1503
ffbp_engine,bench_lanes,3
ffbp_engine,cell_area_um2,9710.69
ffbp_engine,child_per_lane_kcycle,501
ffbp_engine,core_area_um2,18464.2
ffbp_engine,die_area_um2,19226.5
ffbp_engine,excepted_endpoints,588
ffbp_engine,exceptions,12
ffbp_engine,hold_slack_ns,0.012865
ffbp_engine,max_delays_ns,11
ffbp_engine,period_ns,1
ffbp_engine,power_mw,86.2037
ffbp_engine,setup_slack_ns,0.024138
ffbp_engine,synth_cells,56869
ffbp_engine,timed_endpoints,45980
ffbp_engine,wire_length_um,397026
ffbp_engine_eco1,bench_child_per_kcycle,1503
ffbp_engine_eco1,bench_lanes,3
ffbp_engine_eco1,cell_area_um2,9728.85
ffbp_engine_eco1,child_per_lane_kcycle,501
ffbp_engine_eco1,core_area_um2,18464.2
ffbp_engine_eco1,die_area_um2,19226.5
ffbp_engine_eco1,excepted_endpoints,592
ffbp_engine_eco1,exceptions,12
ffbp_engine_eco1,hold_slack_ns,0.012927
ffbp_engine_eco1,max_delays_ns,11
ffbp_engine_eco1,period_ns,1
ffbp_engine_eco1,power_mw,86.3019
ffbp_engine_eco1,setup_slack_ns,0.022039
ffbp_engine_eco1,synth_cells,57184
ffbp_engine_eco1,timed_endpoints,46004
ffbp_engine_eco1,wire_length_um,398817
ffbp_engine_four_lanes,bench_child_per_kcycle,1998
ffbp_engine_four_lanes,bench_lanes,4
ffbp_engine_four_lanes,cell_area_um2,12534.1
ffbp_engine_four_lanes,child_per_lane_kcycle,499.5
ffbp_engine_four_lanes,core_area_um2,24239.9
ffbp_engine_four_lanes,die_area_um2,25112.1
ffbp_engine_four_lanes,excepted_endpoints,592
ffbp_engine_four_lanes,exceptions,12
ffbp_engine_four_lanes,hold_slack_ns,0.013775
ffbp_engine_four_lanes,max_delays_ns,11
ffbp_engine_four_lanes,period_ns,1
ffbp_engine_four_lanes,power_mw,113.209
ffbp_engine_four_lanes,setup_slack_ns,0.039328
ffbp_engine_four_lanes,synth_cells,74273
ffbp_engine_four_lanes,timed_endpoints,59508
ffbp_engine_four_lanes,wire_length_um,503243
ffbp_engine_four_lanes_eco2,bench_child_per_kcycle,1998
ffbp_engine_four_lanes_eco2,bench_lanes,4
ffbp_engine_four_lanes_eco2,cell_area_um2,12534.1
ffbp_engine_four_lanes_eco2,child_per_lane_kcycle,499.5
ffbp_engine_four_lanes_eco2,core_area_um2,24239.9
ffbp_engine_four_lanes_eco2,die_area_um2,25112.1
ffbp_engine_four_lanes_eco2,excepted_endpoints,596
ffbp_engine_four_lanes_eco2,exceptions,12
ffbp_engine_four_lanes_eco2,hold_slack_ns,0.013775
ffbp_engine_four_lanes_eco2,max_delays_ns,11
ffbp_engine_four_lanes_eco2,period_ns,1
ffbp_engine_four_lanes_eco2,power_mw,113.211
ffbp_engine_four_lanes_eco2,setup_slack_ns,0.039268
ffbp_engine_four_lanes_eco2,synth_cells,74024
ffbp_engine_four_lanes_eco2,timed_endpoints,59516
ffbp_engine_four_lanes_eco2,wire_length_um,503616
ffbp_engine_four_lanes_eco3,bench_child_per_kcycle,1998
ffbp_engine_four_lanes_eco3,bench_lanes,4
ffbp_engine_four_lanes_eco3,cell_area_um2,12534.1
ffbp_engine_four_lanes_eco3,child_per_lane_kcycle,499.5
ffbp_engine_four_lanes_eco3,core_area_um2,24239.9
ffbp_engine_four_lanes_eco3,die_area_um2,25112.1
ffbp_engine_four_lanes_eco3,excepted_endpoints,596
ffbp_engine_four_lanes_eco3,exceptions,12
ffbp_engine_four_lanes_eco3,hold_slack_ns,0.013775
ffbp_engine_four_lanes_eco3,max_delays_ns,11
ffbp_engine_four_lanes_eco3,period_ns,1
ffbp_engine_four_lanes_eco3,power_mw,112.928
ffbp_engine_four_lanes_eco3,setup_slack_ns,0.03933
ffbp_engine_four_lanes_eco3,synth_cells,74591
ffbp_engine_four_lanes_eco3,timed_endpoints,59516
ffbp_engine_four_lanes_eco3,wire_length_um,503855
