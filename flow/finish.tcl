source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage finish

load_corners eco
set block [ord::get_db_block]

# the database and DEF go out before extraction, which drops the router's patches
save_stage $stage
set physical {}
foreach pattern $finish(physical_cells) {
  foreach master [get_lib_cells */$pattern] {
    lappend physical [get_name $master]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build/$stage.v
write_abstract_lef -bloat_occupied_layers $build/$stage.lef

# router checker on the final wires
drt::check_drc -output_file $reports/finish_drc.rpt
set markers [regexp -all -line {^violation type} [read_file $reports/finish_drc.rpt]]

# one extraction, since the kit has one set of rules, read for every scene
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef -name routed $build/$stage.spef
set ::clock_tree_built 1
read_modes routed
write_sdc -mode func $build/${stage}_func.sdc
write_sdc -mode shift $build/${stage}_shift.sdc

# timing
set count $report(path_count)
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -path_delay max -scenes $scene -group_path_count $count -endpoint_path_count 1 -format end \
    -digits 1 > $reports/finish_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count $count -endpoint_path_count 1 -format end \
    -digits 1 > $reports/finish_hold_$scene.rpt
}
report_checks -path_delay max -scenes func_ss -group_path_count 1 -fields {slew cap input_pins} -digits 1 \
  > $reports/finish_setup_path.rpt
report_checks -path_delay min -scenes func_ff -group_path_count 1 -fields {slew cap input_pins} -digits 1 \
  > $reports/finish_hold_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.rpt
report_clock_arrivals $reports/finish_clock_arrivals.rpt
report_clock_skew -digits 1 > $reports/finish_clock_skew.rpt
report_design_area > $reports/finish_area.rpt

# figures
set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set occupied [expr {$occupied + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open $reports/finish_summary.rpt w]
puts $summary [format "setup_wns_ss_ps %.1f" [worst_slack max func_ss]]
puts $summary [format "setup_tns_ss_ps %.1f" [total_negative_slack max func_ss]]
puts $summary [format "setup_wns_ff_ps %.1f" [worst_slack max func_ff]]
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts $summary [format "hold_wns_%s_ps %.1f" $scene [worst_slack min $scene]]
}
foreach corner {ss ff} {
  puts $summary [format "insertion_core_%s_ps %.1f" $corner $insertion(core_clk,$corner)]
  puts $summary [format "spread_core_%s_ps %.1f" $corner $spread(core_clk,$corner)]
  puts $summary [format "insertion_fab_%s_ps %.1f" $corner $insertion(fab_clk,$corner)]
  puts $summary [format "macro_lead_%s_ps %.1f %.1f" $corner {*}$macro_lead($corner)]
}
puts $summary [format "slew_violations %d" [sta::max_slew_violation_count]]
puts $summary [format "capacitance_violations %d" [sta::max_capacitance_violation_count]]
puts $summary [format "router_markers %d" $markers]
write_cell_figures $summary
puts $summary [format "utilization_pct %.1f" [expr {100 * $occupied / $core_area}]]
close $summary
puts [read_file $reports/finish_summary.rpt]
