source flow/load.tcl
set reports $::env(FLOW_BAD_DIR)/reports
file mkdir $reports
load_stage detail_place

# vdd shapes, and the cuts from M2 up with their centres
set vdd [[ord::get_db_block] findNet VDD]
set boxes {}
foreach wire [$vdd getSWires] {
  lappend boxes {*}[$wire getWires]
}
set cuts {}
foreach box $boxes {
  if {![$box isVia]} continue
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {[[$via getBottomLayer] getName] eq "M2"} {
    lappend cuts $box [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# first M2 rail that has cuts, left floating without them
set removed 0
foreach rail $boxes {
  if {[$rail isVia] || [$rail getWireShapeType] ne "FOLLOWPIN" || [[$rail getTechLayer] getName] ne "M2"} continue
  foreach {box x y} $cuts {
    if {$x > [$rail xMin] && $x < [$rail xMax] && $y > [$rail yMin] && $y < [$rail yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  if {$removed} break
}
if {!$removed} {
  error "no VDD rail on M2 has cuts to remove"
}
puts "floating rail: removed $removed cuts at y [microns [$rail yMin]] um"

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/floating_rail_grid_$net.rpt
}
