source [file join [file dirname [info script]] load.tcl]
set stage floorplan

load_libraries
read_verilog $build/synth/synth.v
link_design $::env(DESIGN_TOP)
set_layer_values
read_constraints $::env(FUNC_SDC)
check_constraints $stage

set block [ord::get_db_block]
set lanes $::env(LANES)

# outline from the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $platform(site)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# the die is set in whole sites and rows; without it, it follows from the starting utilization and
# the aspect, and the core is the die less the margins
lassign $floorplan(core_margin) margin_w margin_s margin_e margin_n
if {$floorplan(die_width) > 0} {
  set die_width $floorplan(die_width)
  set die_height $floorplan(die_height)
} else {
  set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
  set die_area [expr {$core_area + ($margin_w + $margin_e) * ($margin_s + $margin_n) + \
    ($margin_w + $margin_e) * sqrt($core_area / $floorplan(aspect)) + ($margin_s + $margin_n) * sqrt($core_area * $floorplan(aspect))}]
  set die_height [expr {floor(sqrt($die_area / $floorplan(aspect)) / $row_height) * $row_height}]
  set die_width [expr {round($floorplan(aspect) * $die_height / $site_width) * $site_width}]
}
set core_x0 $margin_w
set core_y0 $margin_s
set core_x1 [expr {$die_width - $margin_e}]
set core_y1 [expr {$die_height - $margin_n}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
foreach {name value step} [list "die width" $die_width $site_width "die height" $die_height $row_height \
                             "core width" $core_width $site_width "core height" $core_height $row_height \
                             "west margin" $margin_w $site_width "south margin" $margin_s $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    fail "$name $value um is not a whole number of [format %.3f $step] um steps"
  }
}
if {abs($die_width - $floorplan(aspect) * $die_height) > $site_width} {
  fail [format "die %.3f x %.3f um is not %s:1 within one site" $die_width $die_height $floorplan(aspect)]
}
initialize_floorplan -site $platform(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area [expr {100 * $start_utilization}]]

# lane columns
set lane_x0 [expr {$core_x0 + $floorplan(west_strip)}]
set lane_width [expr {($core_x1 - $lane_x0) / $lanes}]

# macro stacks: bank E on top, mirrored so its pins face east; bank O below it, turned
set halo $floorplan(macro_halo)
set placed 0
foreach inst [macros] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]\..*u_ring_(even|odd)\.u_macro$} [$inst getName] -> lane bank]} {
    fail "macro [$inst getName] belongs to no lane"
  }
  set height [microns [[$inst getMaster] getHeight]]

  # x on the common grid of sites and M3 and M5 tracks (432 nm); y on the M4 tracks (48 nm)
  set x [expr {$lane_x0 + $lane * $lane_width + $halo}]
  set x [expr {ceil($x / 0.432) * 0.432}]
  set top [expr {$core_y1 - $floorplan(north_band)}]
  set y_even [expr {floor(($top - $height) / 0.048) * 0.048}]
  if {$bank eq "even"} {
    place_macro -macro_name [$inst getName] -location [list $x $y_even] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y_even - $height - $floorplan(stack_gap)}]] \
      -orientation R180 -exact
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 2 * $lanes} {
  fail "found $placed macros for $lanes lanes"
}

# keep-out around each stack
foreach inst [macros] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}
check_macros

# rows, endcaps and taps
tapcell -distance $floorplan(tap_distance) -tapcell_master $platform(tap_cell) -endcap_master $platform(tap_cell) \
  -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [expr {[$box xMax] - [$box xMin]}]] < $floorplan(min_row_width)} {
    fail "row [$row getName] is shorter than $floorplan(min_row_width) um and gets no tap"
  }
}

# pins: parent samples north over the lanes, child samples south, the rest west, each group in order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_edge_pins {names edge from to} {
  set layer [expr {$edge in {top bottom} ? $::pins(vertical_layer) : $::pins(horizontal_layer)}]
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set offset $::pins(track_offset)
    set track [expr {$offset + round(($position - $offset) / $::pins(track_pitch)) * $::pins(track_pitch)}]
    switch $edge {
      top {set location [list $track [microns [$die yMax]]]}
      bottom {set location [list $track [microns [$die yMin]]]}
      left {set location [list [microns [$die xMin]] $track]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set keepout $pins(corner_keepout)
place_edge_pins [port_names $pins(north)] top $lane_x0 [expr {$core_x1 - $keepout}]
place_edge_pins [port_names $pins(south)] bottom $lane_x0 [expr {$core_x1 - $keepout}]
place_edge_pins [lreverse [port_names $pins(west)]] left [expr {$core_y0 + $keepout}] [expr {$core_y1 - $keepout}]

# power grid
source [file join [file dirname [info script]] grid.tcl]
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

set summary [open $reports/floorplan.rpt w]
puts $summary [format "die_width_um %.3f" $die_width]
puts $summary [format "die_height_um %.3f" $die_height]
puts $summary [format "core_width_um %.3f" $core_width]
puts $summary [format "core_height_um %.3f" $core_height]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "start_utilization %.4f" $start_utilization]
puts $summary [format "lane_width_um %.3f" $lane_width]
close $summary

save_stage $stage
