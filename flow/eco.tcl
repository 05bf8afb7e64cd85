source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage eco

# post-route ECO: time the routed database on extracted wires in both modes at both corners, and
# where setup, hold, slew or load fails, repair it with sized cells and inserted buffers, legalize
# only the new and resized cells, reroute the nets they touch and time again
load_corners route
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set_dont_use $clock_tree(clock_only_cells)
# function holds the scan inputs and scan_en constant, and repair would take their buffers out
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_* scan_en_buffer_*}]

set scenes {func_ss func_ff shift_ss shift_ff}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# the kit has one set of extraction rules, so one extraction is read for every corner
proc extract {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::build/$name.spef
  read_spef $::build/$name.spef
}

proc eco_figures {} {
  set figures [dict create]
  foreach scene {func_ss shift_ss} {
    dict set figures setup_wns_${scene}_ps [worst_slack max $scene]
  }
  dict set figures setup_tns_func_ss_ps [total_negative_slack max func_ss]
  foreach scene $::scenes {
    dict set figures hold_wns_${scene}_ps [worst_slack min $scene]
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  return $figures
}

# what fails: setup or hold under the ECO's margins, or any slew or load limit
proc eco_faults {figures} {
  set faults {}
  dict for {name value} $figures {
    if {[string match setup_wns_* $name] && $value < $::eco(setup_margin)} {
      lappend faults "$name [format %.1f $value] under $::eco(setup_margin)"
    } elseif {[string match hold_wns_* $name] && $value < $::eco(hold_margin)} {
      lappend faults "$name [format %.1f $value] under $::eco(hold_margin)"
    } elseif {[string match *_violations $name] && $value > 0} {
      lappend faults "$name $value"
    }
  }
  return $faults
}

proc write_figures {file figures} {
  dict for {name value} $figures {
    puts $file [format "%-28s %s" $name [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
  }
}

estimate_parasitics -global_routing
extract ${stage}_before
set before [eco_figures]
set faults [eco_faults $before]
foreach scene $scenes {
  report_checks -path_delay min_max -scenes $scene -group_path_count 3 -endpoint_path_count 1 -format end \
    -digits 1 > $reports/eco_before_$scene.rpt
}

set summary [open $reports/eco.rpt w]
puts $summary "# post-route ECO on the routed database, extracted wires, both modes at SS and FF"
puts $summary [format "# margins: setup %s ps, hold %s ps" $eco(setup_margin) $eco(hold_margin)]
puts $summary "before:"
write_figures $summary $before

if {[llength $faults] == 0} {
  puts $summary "faults: none"
  puts $summary "result: nothing to repair; the routed database passes through unchanged"
  close $summary
  puts [read_file $reports/eco.rpt]
  file copy -force $build/route.odb $build/$stage.odb
  file copy -force $build/route.def $build/$stage.def
  file delete $build/failed_$stage.odb
  exit 0
}

puts $summary "faults:"
foreach fault $faults {
  puts $summary "  $fault"
}

# each cell's master before the repair, to find the cells that it adds, resizes or removes; fillers
# are taken out here and laid again after the repair
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] 1
}

global_route -start_incremental
if {[dict get $before slew_violations] > 0 || [dict get $before capacitance_violations] > 0} {
  repair_design
}
repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin)

# legalize the new and resized cells only: the others are locked around the legalizer
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
detailed_placement -max_displacement $eco(max_displacement)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of every changed cell lose their wires and are routed again from the updated guides
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {![dict exists $wires_before [$net getName]]} {
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route(time_limit) -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

filler_placement $route(fillers)
global_connect
file delete $reports/eco_placement_faults.rpt
check_placement -verbose -report_file_name $reports/eco_placement_faults.rpt
if {[file exists $reports/eco_placement_faults.rpt] && [string trim [read_file $reports/eco_placement_faults.rpt]] ne ""} {
  fail "the placement is not legal after the ECO ($reports/eco_placement_faults.rpt)"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_eco_$net.rpt
}
check_supply_pins

# the database goes out before the extraction, which drops the router's patches
save_stage $stage
extract ${stage}_after
set after [eco_figures]
foreach scene $scenes {
  report_checks -path_delay min_max -scenes $scene -group_path_count 3 -endpoint_path_count 1 -format end \
    -digits 1 > $reports/eco_after_$scene.rpt
}
puts $summary [format "changes: %d cells added or resized, %d removed, %d nets rerouted" \
  [llength $changed] $removed [dict size $rerouted]]
puts $summary "after:"
write_figures $summary $after
set left [eco_faults $after]
if {[llength $left] == 0} {
  puts $summary "result: repaired"
} else {
  puts $summary "result: faults left"
  foreach fault $left {
    puts $summary "  $fault"
  }
}
close $summary
puts [read_file $reports/eco.rpt]
