source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners finish
read_spef -name routed $build/finish.spef
set ::clock_tree_built 1
read_modes routed

# registers of each group, a lane's apart
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
  set name [plain [$inst getName]]
  foreach {group patterns} $slack(change_registers) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
          set group "lane $lane [string map {lane_ ""} $group]"
        }
        dict lappend groups $group [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input && name == D"]
        break
      }
    }
  }
}
if {![dict size $groups]} {
  fail "no register matches slack(change_registers)"
}

# worst setup slack at each group's data pins, SS in function mode
set table [open $reports/register_slack.rpt w]
puts $table [format "%-20s %9s %10s  %s" group registers slack_ps "worst endpoint"]
foreach group [lsort [dict keys $groups]] {
  set endpoints [dict get $groups $group]
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -scenes func_ss -to $endpoints -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set path_slack [get_property $path_end slack]
    if {$worst eq "" || $path_slack < $worst} {
      set worst $path_slack
      set endpoint [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$worst eq ""} {
    fail "no timed path ends at the $group registers"
  }
  puts $table [format "%-20s %9d %10.1f  %s" $group [llength $endpoints] $worst $endpoint]
}
close $table
puts [read_file $reports/register_slack.rpt]
