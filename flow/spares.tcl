source [file join [file dirname [info script]] load.tcl]
set stage spares

# a configuration without spare cells hands global placement on unchanged
if {$spares(pitch) == 0} {
  file copy -force $build/global_place.odb $build/spares.odb
  file copy -force $build/global_place.def $build/spares.def
  file delete $build/spares.txt
  puts "spares: none in this configuration"
  exit
}

load_stage global_place
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set lanes $::env(LANES)
set core [$block getCoreArea]
foreach lib [$db getLibs] {
  set site [$lib findSite $platform(site)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  microns [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# regions: the west strip, the south band across the lanes, and each lane column above it
set lane_x0 [expr {[$core xMin] + [dbu $floorplan(west_strip)]}]
set lane_width [expr {([$core xMax] - $lane_x0) / $lanes}]
set south_y1 [expr {[$core yMin] + [dbu $spares(south_band)]}]

proc region_of {x y} {
  global lane_x0 lane_width south_y1 lanes
  if {$x < $lane_x0} {
    return west
  }
  if {$y < $south_y1} {
    return south
  }
  return lane[expr {min($lanes - 1, int(($x - $lane_x0) / $lane_width))}]
}

# keep-outs: each macro with its halo
set keepouts {}
set halo [dbu $floorplan(macro_halo)]
foreach inst [macros] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# rows, and the places already taken in them: fixed cells, slice sites and keep-outs
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied {}
proc occupy {x0 y0 x1 y1} {
  global occupied row_segments row_height
  dict for {y segments} $row_segments {
    if {$y < $y1 && $y0 < $y + $row_height} {
      dict lappend occupied $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach line [split [read_file $build/slice_sites.txt] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set inst [$block findInst [lindex $line 0]]
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach box $keepouts {
  occupy {*}$box
}

# nearest free place of a cell in row y, from x outwards
proc find_place {x y width steps} {
  global row_segments occupied site_width core
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  if {![dict exists $row_segments $y]} {
    return ""
  }
  set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  for {set step 0} {$step < $steps} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      foreach segment [dict get $row_segments $y] {
        lassign $segment start end orient
        if {$candidate < $start || $candidate + $width > $end} continue
        set free 1
        foreach interval $taken {
          if {$candidate < [lindex $interval 1] && [lindex $interval 0] < $candidate + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          dict lappend occupied $y [list $candidate [expr {$candidate + $width}]]
          return [list $candidate $y $orient]
        }
      }
    }
  }
  return ""
}

# in the slice bands a flip-flop is wider than the gaps between slice columns, so a cell that finds
# no place near its own spot takes the nearest row above or below that has one
proc find_place_near {x y width} {
  global row_height spares
  for {set rows 0} {$rows <= $spares(row_search)} {incr rows} {
    foreach row_y [lsort -unique [list [expr {$y + $rows * $row_height}] [expr {$y - $rows * $row_height}]]] {
      set spot [find_place $x $row_y $width $spares(site_search)]
      if {$spot ne ""} {
        return $spot
      }
    }
  }
  return ""
}

# the mix of a group, and its width over two rows
set mix {}
set group_width 0
foreach {kind master_name count tie} $spares(mix) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name for spare $kind"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend mix [list $kind $index $master $tie]
    incr group_width [$master getWidth]
  }
}
set half_width [expr {$group_width / 4}]

# anchor of a group at a point: on a row, clear of every macro's halo on the nearer side
proc anchor_at {x y} {
  global keepouts half_width site_width row_height core
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x - $half_width - $site_width < $x1 && $x0 < $x + $half_width + $site_width &&
        $row_y < $y1 && $y0 < $row_y + 2 * $row_height} {
      if {$x - $x0 < $x1 - $x} {
        set x [expr {$x0 - $half_width - 2 * $site_width}]
      } else {
        set x [expr {$x1 + $half_width + 2 * $site_width}]
      }
    }
  }
  set x [expr {max([$core xMin] + $half_width, min([$core xMax] - $half_width, $x))}]
  set row_y [expr {min([$core yMax] - 2 * $row_height, $row_y)}]
  list $x $row_y
}

# lattice points over the core, less those on a stack
set anchors {}
set pitch [dbu $spares(pitch)]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set on_stack 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set on_stack 1
      }
    }
    if {!$on_stack} {
      lappend anchors [anchor_at $x $y]
    }
  }
}

# registers by clock, at their global placement
set registers {}
foreach clock {core_clk fab_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend registers $clock [center $inst]
  }
}

# fab_clk at the lattice points nearest the register slave
set slave {}
foreach inst [$block getInsts] {
  if {[string match $spares(fab_anchor) [plain [$inst getName]]] && [[$inst getMaster] isSequential]} {
    lappend slave [center $inst]
  }
}
if {![llength $slave]} {
  fail "no register matches $spares(fab_anchor)"
}
set ranked {}
set index 0
foreach anchor $anchors {
  set nearest 1e9
  foreach point $slave {
    set nearest [expr {min($nearest, [distance $anchor $point])}]
  }
  lappend ranked [list $nearest $index]
  incr index
}
set group_clock [lrepeat [llength $anchors] core_clk]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spares(fab_groups) - 1}]] {
  lset group_clock [lindex $entry 1] fab_clk
}

# a group's cells in two rows around its anchor, held there; returns its flip-flops' centres
set clock_nets [dict create core_clk [[$block findBTerm core_clk] getNet] fab_clk [[$block findBTerm fab_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set record [open $build/spares.txt w]
puts $record "# instance master x y orientation group kind region clock (DEF units, [$block getDbUnitsPerMicron] per micron)"
set spare_gates {}
set tie_nets {}
set group 0
set group_regions {}

proc place_group {anchor clock} {
  global block group mix half_width row_height clock_nets scan_enable record spare_gates tie_nets group_regions
  lassign $anchor anchor_x anchor_y
  set region [region_of $anchor_x $anchor_y]
  lappend group_regions [list $region $clock]
  set cursor [list [expr {$anchor_x - $half_width}] [expr {$anchor_x - $half_width}]]
  set filled {0 0}
  set ties [dict create low [odb::dbNet_create $block spare_${group}_low] high [odb::dbNet_create $block spare_${group}_high]]
  set flop_centres {}
  foreach entry $mix {
    lassign $entry kind index master tie
    set row [expr {[lindex $filled 0] <= [lindex $filled 1] ? 0 : 1}]
    set row_y [expr {$anchor_y + $row * $row_height}]
    set spot [find_place_near [lindex $cursor $row] $row_y [$master getWidth]]
    if {$spot eq ""} {
      fail "no free place for spare group $group near [microns $anchor_x] [microns $anchor_y] um"
    }
    lassign $spot x y orient
    if {$y == $row_y} {
      lset cursor $row [expr {$x + [$master getWidth]}]
    }
    lset filled $row [expr {[lindex $filled $row] + [$master getWidth]}]

    set name spare_${group}_${kind}_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    set spare_clock -
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect [dict get $ties low]
    } elseif {$kind eq "tiehi"} {
      [$inst findITerm H] connect [dict get $ties high]
    } elseif {[$master isSequential]} {
      # a spare flip-flop is a sink of its clock's tree and shifts from itself until it is stitched
      set spare_clock $clock
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      [$inst findITerm D] connect [dict get $ties $tie]
      [$inst findITerm SE] connect $scan_enable
      set output [odb::dbNet_create $block ${name}_shift]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
      lappend flop_centres [center $inst]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $tie]
        }
      }
    }
    if {![$master isSequential]} {
      lappend spare_gates [sta::db_inst_to_sta $inst]
    }
    puts $record [format "%s %s %d %d %s %d %s %s %s" $name [$master getName] $x $y \
      [dict get {R0 N MX FS MY FN R180 S} $orient] $group $kind $region $spare_clock]
  }
  lappend tie_nets {*}[dict values $ties]
  incr group
  return $flop_centres
}

# each register's distance to the nearest spare flip-flop on its clock, kept up to date as groups come
proc reach {clock flops} {
  global registers nearest
  set updated {}
  foreach point [dict get $registers $clock] span [dict get $nearest $clock] {
    lassign $point x y
    foreach flop $flops {
      set span [expr {min($span, hypot($x - [lindex $flop 0], $y - [lindex $flop 1]))}]
    }
    lappend updated $span
  }
  dict set nearest $clock $updated
}

set nearest {}
foreach clock {core_clk fab_clk} {
  dict set nearest $clock [lrepeat [llength [dict get $registers $clock]] 1e9]
}
foreach anchor $anchors clock $group_clock {
  reach $clock [place_group $anchor $clock]
}
set lattice_groups $group

# where the lattice leaves a register too far from its clock's flip-flops, as beside the stacks and
# between the register slave's fab_clk groups, a group is added at that register
foreach clock {core_clk fab_clk} {
  set added {}
  while {1} {
    set spans [dict get $nearest $clock]
    set farthest [tcl::mathfunc::max {*}$spans]
    if {$farthest <= [dbu $spares(placed_distance)]} break
    set index [lsearch -exact -real $spans $farthest]
    if {$index in $added} {
      fail "a group added for the $clock register at [lindex [dict get $registers $clock] $index] does not reach it"
    }
    lappend added $index
    reach $clock [place_group [anchor_at {*}[lindex [dict get $registers $clock] $index]] $clock]
  }
}
puts "spares: $lattice_groups groups on the lattice, [expr {$group - $lattice_groups}] added"
close $record
global_connect

# no repair may size, remove or use the gates and ties; the flip-flops stay free for the tree builder
set_dont_touch $spare_gates
set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]

set worst {}
foreach clock {core_clk fab_clk} {
  lappend worst $clock [format %.1f [microns [tcl::mathfunc::max {*}[dict get $nearest $clock]]]]
}

# plan as placed
set by_region {}
foreach entry $group_regions {
  dict incr by_region $entry
}
lassign [cell_figures] cells cell_area spare_cells spare_area
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst [macros] {
  set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set summary [open $reports/spares.rpt w]
puts $summary [format "spare_groups %d" $group]
puts $summary [format "spare_cells %d" $spare_cells]
puts $summary [format "spare_area_um2 %.1f" $spare_area]
puts $summary [format "design_cell_area_um2 %.1f" $cell_area]
puts $summary [format "spare_share %.4f" [expr {$spare_area / $cell_area}]]
puts $summary [format "utilization_before %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary [format "utilization_after %.4f" [expr {($cell_area + $spare_area + $macro_area) / $core_area}]]
foreach {clock farthest} $worst {
  puts $summary [format "farthest_register_%s_um %s" $clock $farthest]
}
foreach key [lsort [dict keys $by_region]] {
  puts $summary [format "groups %-6s %-8s %d" {*}$key [dict get $by_region $key]]
}
close $summary
puts [read_file $reports/spares.rpt]

check_constraints $stage
save_stage $stage
