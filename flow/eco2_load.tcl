source [file join [file dirname [info script]] load.tcl]
set stage eco

# the spliced DEF: the frozen release's cells and wires, with the changed nets' new wires
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(ECO_DEF)
set_layer_values
set block [ord::get_db_block]

# DEF has no firm placement or dont_touch: every spare is firm again, and its gates and ties dont_touch
set taken [dict create]
set handle [open $::env(ECO_TAKEN)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set taken [lindex $line 0] 1
}
close $handle
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr count
  $inst setPlacementStatus FIRM
  if {[dict exists $taken $name] || ![string match spare_*_flop_* $name]} {
    $inst setDoNotTouch 1
  }
}
puts "$count spares, [dict size $taken] taken"

set eco_name $::env(ECO_NAME)
file delete $reports/${eco_name}_placement_faults.rpt
check_placement -verbose -report_file_name $reports/${eco_name}_placement_faults.rpt
if {[file exists $reports/${eco_name}_placement_faults.rpt] && [string trim [read_file $reports/${eco_name}_placement_faults.rpt]] ne ""} {
  fail "the placement is not legal ($reports/${eco_name}_placement_faults.rpt)"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_${eco_name}_$net.rpt
}
check_supply_pins
save_stage $stage
