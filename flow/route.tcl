source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage route

load_corners clock_tree
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set_dont_use $clock_tree(clock_only_cells)

# signals on M2 to M7, the trunk and upper clock levels on M5 and M6
set_routing_layers -signal $platform(signal_layers) -clock $clock_tree(trunk_layers)
set_global_routing_layer_adjustment $platform(signal_layers) $route(adjustment)

# gcell edges over capacity: the router keeps a marker for each in the category "Global route" and lists
# them in the congestion report; the two must agree. Markers and report of an earlier route are removed
# first, since an incremental route that leaves none keeps the old ones
proc clear_overflow {report} {
  file delete -force $report
  set category [$::block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc overflow_edges {report} {
  set category [$::block findMarkerCategory "Global route"]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  set listed 0
  if {[file exists $report]} {
    set listed [regexp -all -line {^violation type:} [read_file $report]]
  }
  if {$listed != $markers} {
    fail "$report lists $listed gcell edges over capacity, the router's markers $markers"
  }
  return $markers
}

clear_overflow $reports/route_congestion.rpt
global_route -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $reports/route_congestion.rpt
set overflow [overflow_edges $reports/route_congestion.rpt]
estimate_parasitics -global_routing

proc timing_summary {name} {
  set summary [open $::reports/$name.rpt w]
  puts $summary "gcell_edges_over_capacity $::overflow"
  puts $summary [format "setup_wns_ps %.1f" [worst_slack max func_ss]]
  puts $summary [format "setup_tns_ps %.1f" [total_negative_slack max func_ss]]
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts $summary [format "hold_wns_%s_ps %.1f" $scene [worst_slack min $scene]]
  }
  close $summary
  puts "$name:\n[read_file $::reports/$name.rpt]"
}
timing_summary route_global

# repair on the global routes, where hold has lost part of the margin kept after the tree, then
# route the nets that moved
set hold [tcl::mathfunc::min {*}[lmap scene {func_ss func_ff shift_ss shift_ff} {worst_slack min $scene}]]
if {[worst_slack max func_ss] < 0 || $hold < $clock_tree(hold_margin)} {
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $clock_tree(hold_margin)
  detailed_placement
  clear_overflow $reports/route_congestion_repaired.rpt
  set timing_options {}
  if {$route(repair_critical_nets) ne ""} {
    set timing_options [list -critical_nets_percentage $route(repair_critical_nets)]
  }
  global_route -end_incremental {*}$timing_options -congestion_report_file $reports/route_congestion_repaired.rpt
  set overflow [overflow_edges $reports/route_congestion_repaired.rpt]
  estimate_parasitics -global_routing
  timing_summary route_global_repaired
}

# detailed routing only from a route that is close to meeting setup
if {[worst_slack max func_ss] < $route(setup_limit)} {
  fail "setup at global route is [format %.1f [worst_slack max func_ss]] ps, below the limit for detailed routing"
}

# and only from a route within the overflow limit, where the configuration sets one
if {$route(overflow_limit) >= 0 && $overflow > $route(overflow_limit)} {
  fail "global route ends with $overflow gcell edges over capacity, above the limit of $route(overflow_limit)"
}

# the kit has no antenna rules, so this is expected to find nothing
repair_antennas

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route(time_limit) -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

filler_placement $route(fillers)
global_connect
check_placement -verbose -report_file_name $reports/route_placement_faults.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}
check_supply_pins

save_stage $stage
