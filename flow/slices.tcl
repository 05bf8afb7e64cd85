source [file join [file dirname [info script]] load.tcl]
set stage slices

load_stage scan_swap
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set lanes $::env(LANES)
set core [$block getCoreArea]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $platform(site)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# vector and bit of a register: g_lane[0].u_lane.u_sqrt.rem_q[3][4]$_DFF_P_ is bit 4 of ...rem_q[3]
proc vector_bit {name} {
  regsub {\$[^.]*$} [plain $name] "" name
  if {[regexp {^(.*)\[(\d+)\]$} $name -> vector bit]} {
    return [list $vector $bit]
  }
  return [list $name 0]
}

# the unit of a register, or an empty string
proc unit_of {name lane} {
  set name [plain $name]
  set lane_path "g_lane\[$lane\].u_lane."
  foreach unit $::slices(units) {
    lassign $::slices(unit_$unit) owner pattern
    if {$owner eq "lane"} {
      if {[string first $lane_path $name] != 0} continue
      set inner [string range $name [string length $lane_path] end]
      if {[string match u_* $pattern]} {
        if {[string match "$pattern.*" $inner] || [string match "*.$pattern.*" $inner]} {
          return $unit
        }
      } elseif {![regexp {(^|\.)u_} $inner] && [string match "*$pattern*" [lindex [split $inner .] end]]} {
        return $unit
      }
    } elseif {[string first "u_loader." $name] == 0 && [string match "*$pattern*" $name]} {
      if {[regexp {^u_loader\.[^\[]*\[(\d+)\]} $name -> index] && $index == $lane} {
        return $unit
      }
    }
  }
  return ""
}

# stacks and lane columns from the placed macros
set halo [dbu $floorplan(macro_halo)]
set lane_x0 [expr {[$core xMin] + [dbu $floorplan(west_strip)]}]
set lane_width [expr {([$core xMax] - $lane_x0) / $lanes}]
foreach inst [macros] {
  regexp {g_lane\[(\d+)\]\..*u_ring_(even|odd)\.u_macro$} [plain [$inst getName]] -> lane bank
  set macro($lane,$bank) $inst
}

# free places in each row, between row ends and fixed cells
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc find_place {x y width} {
  global row_segments occupied site_width core
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  if {![dict exists $row_segments $y]} {
    return ""
  }
  set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  for {set step 0} {$step < 60} {incr step} {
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
          return [list $candidate $orient]
        }
      }
    }
  }
  return ""
}

# columns of a unit: one a vector, in order of pipeline depth, bit 0 in the top row
proc unit_columns {entries unit} {
  global depth
  set vectors {}
  foreach entry $entries {
    dict lappend vectors [lindex $entry 0] [list [lindex $entry 1] [lindex $entry 2]]
  }
  set order {}
  dict for {vector bits} $vectors {
    lappend order [list [dict get $depth $unit/$vector] $vector [lsort -integer -index 0 $bits]]
  }
  return [lsort -integer -index 0 [lsort -dictionary -index 1 $order]]
}

# most rows in a column of a unit, and the density of its flops: its own setting, or the common one
proc unit_rows {unit} {
  if {[dict exists $::slices(unit_rows) $unit]} {
    return [dict get $::slices(unit_rows) $unit]
  }
  return $::slices(max_rows)
}

proc unit_density {unit} {
  if {[dict exists $::slices(unit_density) $unit]} {
    return [dict get $::slices(unit_density) $unit]
  }
  return $::slices(density)
}

# bands of columns between x0 and x1: columns of one depth abut, and the gap after each depth keeps
# the flops at the slice density; a vector taller than the band is cut into several columns
proc plan_unit {columns x0 x1 max_rows density} {
  global row_height site_width slices
  set plan {}
  set x $x0
  set band_row 0
  set band_rows 0
  set previous_depth ""
  foreach column $columns {
    lassign $column column_depth vector bits
    for {set first 0} {$first < [llength $bits]} {incr first $max_rows} {
      set part [lrange $bits $first [expr {$first + $max_rows - 1}]]
      set width 0
      foreach bit $part {
        set width [expr {max($width, [[[lindex $bit 1] getMaster] getWidth])}]
      }
      set width [expr {int(ceil(double($width) / $site_width)) * $site_width}]
      if {$previous_depth ne "" && $column_depth != $previous_depth} {
        set x [expr {$x + int(ceil($width * (1.0 / $density - 1) / $site_width)) * $site_width}]
      }
      set previous_depth $column_depth
      if {$x + $width > $x1} {
        incr band_row [expr {$band_rows + 1}]
        set x $x0
        set band_rows 0
      }
      set band_rows [expr {max($band_rows, [llength $part])}]
      set row [expr {$band_row + 1}]
      foreach bit $part {
        lappend plan [list [lindex $bit 1] $x $row]
        incr row
      }
      set x [expr {$x + $width}]
    }
  }
  return [list [expr {$band_row + $band_rows + 1}] $plan]
}

proc place_plan {plan y_top lane unit} {
  global row_height sites missed total
  foreach step $plan {
    lassign $step inst x row
    set y [expr {$y_top - $row * $row_height}]
    set place [find_place $x $y [[$inst getMaster] getWidth]]
    incr total
    if {$place eq ""} {
      incr missed
      continue
    }
    lassign $place x orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts $sites "[$inst getName] $x $y $lane $unit"
  }
}

proc on_row {y} {
  global core row_height
  expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}
}

set sites [open $build/slice_sites.txt w]
puts $sites "# instance x y lane unit (database units, [$block getDbUnitsPerMicron] per micron)"
set total 0
set missed 0

for {set lane 0} {$lane < $lanes} {incr lane} {
  set even_box [$macro($lane,even) getBBox]
  set odd_box [$macro($lane,odd) getBBox]
  set column_x0 [expr {$lane_x0 + $lane * $lane_width}]
  set column_x1 [expr {$column_x0 + $lane_width}]
  set stack_x1 [expr {max([$even_box xMax], [$odd_box xMax])}]
  set stack_y0 [$odd_box yMin]
  set stack_y1 [$even_box yMax]
  set middle [expr {([$even_box yMin] + [$odd_box yMax]) / 2}]

  # registers of this lane by unit and vector
  set members {}
  foreach inst [flops] {
    set unit [unit_of [$inst getName] $lane]
    if {$unit eq ""} continue
    lassign [vector_bit [$inst getName]] vector bit
    dict lappend members $unit [list $vector $bit $inst]
  }

  # staging words go beside the macro whose write data they feed
  if {[dict exists $members staging]} {
    set even_name [get_full_name [sta::db_inst_to_sta $macro($lane,even)]]
    foreach entry [dict get $members staging] {
      set output [get_pins -of_objects [sta::db_inst_to_sta [lindex $entry 2]] -filter "direction == output"]
      set side staging_odd
      foreach pin [get_fanout -from $output -flat -endpoints_only] {
        if {[string first $even_name/ [get_full_name $pin]] == 0} {
          set side staging_even
          break
        }
      }
      dict lappend members $side $entry
    }
    dict unset members staging
  }

  # pipeline depth of each vector, from the slice registers of the lane in its fan-in
  set vector_of {}
  set pins_of {}
  dict for {unit entries} $members {
    foreach entry $entries {
      set vector $unit/[lindex $entry 0]
      dict set vector_of [lindex $entry 2] $vector
      dict lappend pins_of $vector {*}[get_pins -of_objects [sta::db_inst_to_sta [lindex $entry 2]] -filter "name == D"]
    }
  }
  set inputs {}
  set depth {}
  dict for {vector data_pins} $pins_of {
    set sources {}
    foreach cell [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
      set source [sta::sta_to_db_inst $cell]
      if {[dict exists $vector_of $source] && [dict get $vector_of $source] ne $vector} {
        lappend sources [dict get $vector_of $source]
      }
    }
    dict set inputs $vector [lsort -unique $sources]
    dict set depth $vector 0
  }
  for {set round 0} {$round < 64} {incr round} {
    set changed 0
    dict for {vector sources} $inputs {
      foreach source $sources {
        set candidate [expr {[dict get $depth $source] + 1}]
        if {$candidate > [dict get $depth $vector] && $candidate < 64} {
          dict set depth $vector $candidate
          set changed 1
        }
      }
    }
    if {!$changed} break
  }

  # east of the stack, top to bottom, with the centre unit at the middle of the stack; units that do
  # not fit beside the stack go below it
  set x0 [expr {$stack_x1 + 2 * $halo}]
  set x1 [expr {$column_x1 - $site_width}]
  set plans {}
  set above 0
  set seen_centre 0
  foreach unit $slices(east_units) {
    if {![dict exists $members $unit]} continue
    set planned [plan_unit [unit_columns [dict get $members $unit] $unit] $x0 $x1 [unit_rows $unit] [unit_density $unit]]
    dict set plans $unit $planned
    set rows [lindex $planned 0]
    if {$unit eq $slices(centre_unit)} {
      incr above [expr {$rows / 2}]
      set seen_centre 1
    } elseif {!$seen_centre} {
      incr above $rows
    }
  }
  set y_top [on_row [expr {min($stack_y1, $middle + $above * $row_height)}]]
  set below {}
  dict for {unit planned} $plans {
    lassign $planned rows plan
    if {$y_top - $rows * $row_height < $stack_y0} {
      lappend below $unit
      continue
    }
    place_plan $plan $y_top $lane $unit
    puts [format "slices: lane %d %-13s %4d registers in %2d rows beside the stack" $lane $unit [llength $plan] $rows]
    set y_top [expr {$y_top - $rows * $row_height}]
  }

  # below the stack, across the whole column
  set y_top [on_row [expr {$stack_y0 - 2 * $halo}]]
  foreach unit [concat $below $slices(south_units)] {
    if {![dict exists $members $unit]} continue
    lassign [plan_unit [unit_columns [dict get $members $unit] $unit] [expr {$column_x0 + $site_width}] $x1 \
      [unit_rows $unit] [unit_density $unit]] rows plan
    if {$y_top - $rows * $row_height < [$core yMin]} {
      fail "no room left for the $unit slices of lane $lane"
    }
    place_plan $plan $y_top $lane $unit
    puts [format "slices: lane %d %-13s %4d registers in %2d rows below the stack" $lane $unit [llength $plan] $rows]
    set y_top [expr {$y_top - $rows * $row_height}]
  }
}
close $sites

puts "slices: $total registers, [expr {$total - $missed}] placed at their sites, $missed without a free site"
if {$total == 0} {
  fail "no slice registers found"
}
if {$missed > 0.05 * $total} {
  fail "$missed of $total slice registers found no free site"
}

save_stage $stage
