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
