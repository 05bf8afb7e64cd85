name,figure,value
ffbp_engine,bench_child_per_kcycle,1503
ffbp_engine,bench_lanes,3
ffbp_engine,cell_area_um2,9668.46
ffbp_engine,child_per_lane_kcycle,501
ffbp_engine,core_area_um2,18545.9
ffbp_engine,die_area_um2,19308.9
ffbp_engine,excepted_endpoints,588
ffbp_engine,exceptions,12
ffbp_engine,hold_slack_ns,0.011152
ffbp_engine,max_delays_ns,11
ffbp_engine,period_ns,1
ffbp_engine,power_mw,86.1573
ffbp_engine,setup_slack_ns,0.03339
ffbp_engine,synth_cells,56869
ffbp_engine,timed_endpoints,45980
ffbp_engine,wire_length_um,401555
