source [file join [file dirname [info script]] load.tcl]
set stage detail_place

load_stage scan_stitch
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# port buffers and electrical repair, then legal sites
buffer_ports
repair_design

# setup repair with ideal clocks, where synthesis left slow cells on a long path
if {$place(setup_repair)} {
  repair_timing -setup -setup_margin $place(setup_margin)
}
# room beside pin-dense cells, as in global placement
foreach {masters left right} $place(padding) {
  set_placement_padding -masters [get_lib_cells $masters] -left $left -right $right
}
global_connect
detailed_placement -max_displacement $place(max_displacement)

# legality and supplies
check_placement -verbose -report_file_name $reports/placement_faults.rpt
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}
check_supply_pins

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
check_constraints $stage

set block [ord::get_db_block]
set macro_cells {}
set gate_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [sta::db_inst_to_sta $inst]
  } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gate_cells [sta::db_inst_to_sta $inst]
  }
}
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name macro_reads -from $macro_cells
group_path -name macro_writes -to $macro_cells
group_path -name clock_gates -to $gate_cells
group_path -name crossings -from [get_clocks fab_clk] -to [get_clocks core_clk]
group_path -name crossings -from [get_clocks core_clk] -to [get_clocks fab_clk]

set count $report(path_count)
report_wns -digits 1 > $reports/placed_wns.rpt
report_tns -digits 1 > $reports/placed_tns.rpt
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end -digits 1 \
  > $reports/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew input_pins} -digits 1 \
  > $reports/placed_paths.rpt

# worst paths by start, end, depth and cells, for the rtl owners
set paths [open $reports/placed_worst_paths.rpt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {$cell ne ""} {
        incr depth
        lappend cells [regsub {_ASAP7_75t_} [get_property $cell ref_name] _]
      }
    }
  }
  puts $paths [format "%8.1f  %-60s -> %-60s depth %2d  %s" \
    [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    $depth [join $cells " "]]
}
close $paths

set summary [open $reports/placed_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "setup_failing_endpoints %d" [sta::endpoint_violation_count max]]
write_cell_figures $summary
close $summary

write_verilog -remove_cells [list $platform(tap_cell)] $build/$stage.v
save_stage $stage
file copy -force $build/$stage.def $build/placed.def
