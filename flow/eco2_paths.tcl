source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# the new paths of ECO 2 on the routed and extracted database: setup at SS, hold at FF
load_corners finish
read_spef -name routed $build/finish.spef
set ::clock_tree_built 1
read_modes routed

set endpoints {}
set handle [open $build/taken.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 3] ne "-"} {
    lappend endpoints [get_pins [lindex $line 0]/D]
  }
}
close $handle
foreach port {ahb_hrdata[4] ahb_hrdata[9]} {
  lappend endpoints [get_ports $port]
}

set table [open $reports/eco2_new_paths_routed.rpt w]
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
puts [read_file $reports/eco2_new_paths_routed.rpt]
