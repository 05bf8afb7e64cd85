source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage clock_tree

load_corners detail_place
read_constraints $::env(FUNC_SDC)
set_wire_rc -clock -layer $clock_tree(wire_layer)
estimate_parasitics -placement

# clock inverters stay on the clocks, where the scan chain trace also expects them
set_dont_use $clock_tree(clock_only_cells)

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# function holds the scan inputs and scan_en constant, and repair would take their buffers out
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_* scan_en_buffer_*}]

# the slice registers stay on their sites from here on, while tree and repair cells fit around them
foreach line [split [read_file $build/slice_sites.txt] \n] {
  if {$line eq "" || [string match #* $line]} continue
  [$block findInst [lindex $line 0]] setPlacementStatus FIRM
}

set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

proc add_clock_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net_named {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# macro clock pins stay off the register tree and are tapped once it stands
foreach inst [macros] {
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $clock_net} {
      fail "[$inst getName]/$name is not on core_clk"
    }
    $iterm disconnect
  }
}

# trunk from the west pin to the centre of the lane area
set pin_box [$clock_port getBBox]
set start_x [expr {[$core xMin] + [dbu $clock_tree(trunk_inset)]}]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set tap_x [expr {([$core xMin] + [dbu $floorplan(west_strip)] + [$core xMax]) / 2}]
set tap_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_length [microns [expr {hypot($tap_x - $start_x, $tap_y - $start_y)}]]
set trunk_stages [expr {max(1, int(ceil($trunk_length / $clock_tree(trunk_step))))}]

set sinks [$clock_net getITerms]
set input $clock_net
for {set index 0} {$index <= $trunk_stages} {incr index} {
  set share [expr {double($index) / $trunk_stages}]
  set x [expr {round($start_x + $share * ($tap_x - $start_x))}]
  set y [expr {round($start_y + $share * ($tap_y - $start_y))}]
  set output [clock_net_named [expr {$index == $trunk_stages ? "core_clk_tap" : "core_clk_trunk_$index"}]]
  set master [$db findMaster [expr {$index ? $clock_tree(trunk_buffer) : $clock_tree(root_buffer)}]]
  add_clock_buffer $master core_clk_trunk_buffer_$index $input $output $x $y
  set input $output
}
set tap_net $input
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}
puts [format "trunk: %.1f um in %d stages to the tap at %.1f %.1f um, %d sinks" \
  $trunk_length $trunk_stages [microns $tap_x] [microns $tap_y] [llength $sinks]]
detailed_placement

# trees behind the clock gates first, so that the tree below the tap sees their delay and balances
# the gated registers against the free ones
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_options [list -root_buf $clock_tree(root_buffer) -buf_list $clock_tree(buffers) \
  -max_skew $clock_tree(max_skew) -max_slew $clock_tree(max_slew) -sink_clustering_size $clock_tree(cluster_size)]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets [list [$tap_net getName] fab_clk] {*}$tree_options

# macros hang one level below the tap, on the output of the tree's root buffer, through a buffer at
# their clock pins, so they skip the lower levels of the register tree and see the clock ahead of
# the registers
set roots [lmap iterm [$tap_net getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm getInst
}]
if {[llength $roots] != 1} {
  fail "the tap drives [llength $roots] cells, not the one root buffer of the tree"
}
set macro_source [[[lindex $roots 0] findITerm Y] getNet]
set buffer_master [$db findMaster $clock_tree(macro_buffer)]
set macro_buffers {}
foreach inst [macros] {
  set macro_net [clock_net_named [$inst getName]_clock]
  foreach name {rclk wclk} {
    [$inst findITerm $name] connect $macro_net
  }
  set box [[$inst findITerm rclk] getBBox]
  set x [expr {[$box xMax] + [dbu [expr {$floorplan(macro_halo) + 0.5}]]}]
  lappend macro_buffers [add_clock_buffer $buffer_master [$inst getName]_clock_buffer $macro_source $macro_net $x [$box yMin]]
}

# with clock_tree(macro_root), the macro buffers get a root buffer of their own on the tap net, at the
# middle of the macro buffers, rather than the register tree's root, wherever the tree builder put it
if {$clock_tree(macro_root) ne ""} {
  set sum_x 0
  set sum_y 0
  foreach inst $macro_buffers {
    set box [$inst getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  set macro_root_net [clock_net_named core_clk_macro_root]
  set macro_root [add_clock_buffer [$db findMaster $clock_tree(macro_root)] core_clk_macro_root_buffer $tap_net \
    $macro_root_net [expr {$sum_x / [llength $macro_buffers]}] [expr {$sum_y / [llength $macro_buffers]}]]
  foreach inst $macro_buffers {
    set iterm [$inst findITerm A]
    $iterm disconnect
    $iterm connect $macro_root_net
  }
}

detailed_placement

# port budgets now count from the tree
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_tree(wire_layer)
estimate_parasitics -placement
report_clock_arrivals $reports/clock_tree_arrivals_built.rpt

# repair in both modes at both corners
repair_timing -setup
repair_timing -hold -hold_margin $clock_tree(hold_margin)
detailed_placement
global_connect
estimate_parasitics -placement

# legality, supplies, scan_en tree and constraints
check_placement -verbose -report_file_name $reports/clock_tree_placement_faults.rpt
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}
check_supply_pins
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > $scan(enable_fanout)} {
  fail "scan_en drives $enable_loads pins, more than its tree allows"
}
check_constraints $stage

report_clock_arrivals $reports/clock_tree_arrivals.rpt
report_clock_skew -digits 1 > $reports/clock_tree_skew.rpt
report_clock_latency -digits 1 > $reports/clock_tree_latency.rpt
report_checks -path_delay max -scenes func_ss -group_path_count $report(path_count) -endpoint_path_count 1 \
  -format end -digits 1 > $reports/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count $report(path_count) -endpoint_path_count 1 \
  -format end -digits 1 > $reports/clock_tree_hold.rpt

set summary [open $reports/clock_tree_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack max func_ss]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack max func_ss]]
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts $summary [format "hold_wns_%s_ps %.1f" $scene [worst_slack min $scene]]
}
foreach corner {ss ff} {
  puts $summary [format "insertion_core_%s_ps %.1f" $corner $insertion(core_clk,$corner)]
  puts $summary [format "spread_core_%s_ps %.1f" $corner $spread(core_clk,$corner)]
  puts $summary [format "insertion_fab_%s_ps %.1f" $corner $insertion(fab_clk,$corner)]
  puts $summary [format "macro_lead_%s_ps %.1f %.1f" $corner {*}$macro_lead($corner)]
}
write_cell_figures $summary
close $summary
puts [read_file $reports/clock_tree_summary.rpt]

write_verilog -remove_cells [list $platform(tap_cell)] $build/$stage.v
save_stage $stage
