source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# the new paths of a metal-only ECO on the routed and extracted database: setup at SS, hold at FF
load_corners finish
read_spef -name routed $build/finish.spef
set ::clock_tree_built 1
read_modes routed

set endpoints {}
set handle [open $::env(ECO_TAKEN)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 3] ne "-"} {
    lappend endpoints [get_pins [lindex $line 0]/D]
  }
}
close $handle

# the register inputs and ports that the change takes over, as the boundary names them
set block [ord::get_db_block]
foreach line [split [read_file $::env(ECO_BOUNDARY)] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set target [lindex $line 1]
  if {[string match */D $target]} {
    lappend endpoints [get_pins [get_full_name [sta::db_to_sta_inst [$block findInst [file dirname $target]]]]/D]
  } elseif {[$block findBTerm $target] ne "NULL"} {
    lappend endpoints [get_ports $target]
  }
}

set table [open $reports/$::env(ECO_NAME)_new_paths_routed.rpt w]
puts $table "# endpoint setup_ss_ps hold_ff_ps (routed, extracted)"
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  set setup_paths [find_timing_paths -to $endpoint -path_delay max -scenes func_ss]
  set hold_paths [find_timing_paths -to $endpoint -path_delay min -scenes func_ff]
  if {![llength $setup_paths]} {
    fail "$name has no setup check"
  }
  set setup [get_property [lindex $setup_paths 0] slack]
  if {![llength $hold_paths]} {
    puts $table [format "%-40s %8.1f %8s" $name $setup crossing]
    continue
  }
  puts $table [format "%-40s %8.1f %8.1f" $name $setup [get_property [lindex $hold_paths 0] slack]]
}
close $table
puts [read_file $reports/$::env(ECO_NAME)_new_paths_routed.rpt]
