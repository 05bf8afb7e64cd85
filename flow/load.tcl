# the settings of a configuration, in order, each on top of the one before (make FLOW_SETTINGS=...)
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings $::env(FLOW_SETTINGS) {
    source $settings
  }
} else {
  source [file join [file dirname [info script]] settings.tcl]
}
# a test case may change settings on top, in a build folder of its own (make eco-forced)
if {[info exists ::env(FLOW_SETTINGS_CASE)]} {
  source $::env(FLOW_SETTINGS_CASE)
}

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

proc load_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(MACRO_LIB)
}

proc set_layer_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {layer resistance} $::platform(layer_resistance) {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc load_stage {stage} {
  load_libraries
  read_db $::build/$stage.odb
  set_layer_values
}

# read an sdc and refuse any name in it that matches nothing
proc read_constraints {sdc {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched {}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::checked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  if {$mode eq ""} {
    set status [catch {read_sdc $sdc} message]
  } else {
    set status [catch {read_sdc -mode $mode $sdc} message]
  }
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {$status} {
    error $message
  }
  if {[llength $::unmatched]} {
    foreach entry $::unmatched {
      puts "constraint matches nothing: $entry"
    }
    fail "$sdc has [llength $::unmatched] queries that match nothing"
  }
}

# every endpoint timed, every input and output delayed, no loop or stray clock
proc check_constraints {name} {
  set report $::reports/${name}_check_setup.rpt
  check_setup -verbose > $report
  report_checks -unconstrained -path_delay max -format end -group_path_count 20 > $::reports/${name}_unconstrained.rpt
  set text [string trim [read_file $report]]
  if {$text ne ""} {
    puts $text
    fail "check_setup is not clean after $name"
  }
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc fail {message} {
  puts "ERROR: $message"
  if {[info exists ::stage]} {
    write_db $::build/failed_$::stage.odb
  }
  exit 1
}

proc save_stage {stage} {
  write_def $::build/$stage.def
  write_db $::build/$stage.odb
  file delete $::build/failed_$stage.odb
}

# an instance name without the escapes of the database
proc plain {name} {
  string map {\\ ""} $name
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# the design's standard cells and the spare cells apart: count, area, spare count, spare area
proc cell_figures {} {
  set figures {0 0.0 0 0.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $kind] || [string match FILLER* $kind]} continue
    set slot [expr {[string match spare_* [$inst getName]] ? 2 : 0}]
    lset figures $slot [expr {[lindex $figures $slot] + 1}]
    incr slot
    lset figures $slot [expr {[lindex $figures $slot] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $figures
}

proc write_cell_figures {channel} {
  lassign [cell_figures] cells area spare_cells spare_area
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $area]
  puts $channel [format "spare_cells %d" $spare_cells]
  puts $channel [format "spare_area_um2 %.1f" $spare_area]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

# macros inside the core and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# every supply pin of every instance on a net, which check_power_grid does not see
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts "supply pins on no net: [lrange $open 0 9]"
    fail "[llength $open] supply pins are on no net"
  }
}
