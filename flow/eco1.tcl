source [file join [file dirname [info script]] load.tcl]
set stage route

# functional ECO on the frozen final database: the edits of the patch file, new cells placed beside
# their drivers with every frozen cell locked, the changed nets routed again, fill laid again
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)

load_libraries
read_db $start
set_layer_values
set block [ord::get_db_block]
set db [ord::get_db]

# the frozen database is filled row by row, so the fill goes first
remove_fillers

# frozen cells and nets by their names as the netlists write them
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}

proc inst_named {name} {
  if {![dict exists $::insts $name]} {
    fail "the patch names a cell that the database lacks: $name"
  }
  dict get $::insts $name
}

proc net_named {name} {
  if {![dict exists $::nets $name]} {
    fail "the patch names a net that the database lacks: $name"
  }
  dict get $::nets $name
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# the database spells bus brackets of an escaped name with a backslash
proc db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

global_route -start_incremental

set added {}
set removed {}
set touched [dict create]
set handle [open $patch]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  set kind [lindex $words 0]
  switch $kind {
    flop {
      # a new register is its scan twin, as every register of the frozen design
      lassign $words - name master
      if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master -> base flavour] ||
          ![dict exists $scan(flop_map) $base]} {
        fail "no scan twin for $master"
      }
      set scan_master [$db findMaster [dict get $scan(flop_map) $base]$flavour]
      set inst [odb::dbInst_create $block $scan_master [db_name $name]]
      dict set insts $name $inst
      lappend added $inst
    }
    cell {
      lassign $words - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        fail "cannot create $name of $master"
      }
      dict set insts $name $inst
      lappend added $inst
    }
    net {
      lassign $words - name
      if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block $name]
      }
    }
    connect {
      lassign $words - name pin net_name
      set iterm [pin_of [inst_named $name] $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect [net_named $net_name]
      dict set touched $net_name [net_named $net_name]
    }
    remove {
      lassign $words - name
      set inst [inst_named $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
      lappend removed $name
      odb::dbInst_destroy $inst
      dict unset insts $name
    }
    place {
      lassign $words - name x y
      set inst [inst_named $name]
      set master [$inst getMaster]
      $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    clock {
      # the clock leaf of the nearest frozen register of the same rtl clock and gating
      lassign $words - name reference
      set leaf [[pin_of [inst_named $reference] CLK] getNet]
      [pin_of [inst_named $name] CLK] connect $leaf
      dict set touched [$leaf getName] $leaf
    }
    scan {
      # the new register shifts in just ahead of its frozen neighbour, on the neighbour's enable leaf
      lassign $words - name neighbour
      set inst [inst_named $name]
      set next [inst_named $neighbour]
      set shift_in [[pin_of $next SI] getNet]
      set enable [[pin_of $next SE] getNet]
      set output [[pin_of $inst QN] getNet]
      [pin_of $inst SE] connect $enable
      [pin_of $inst SI] connect $shift_in
      [pin_of $next SI] disconnect
      [pin_of $next SI] connect $output
      foreach net [list $shift_in $enable $output] {
        dict set touched [$net getName] $net
      }
    }
    default {
      fail "unknown patch line: $line"
    }
  }
}

# nets that the removed cells leave without pins go too
set dropped 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
global_connect
check_supply_pins

# every pin of a new cell is on a net
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} &&
        [[$iterm getMTerm] getIoType] eq "INPUT"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# only the new cells move: the frozen ones are locked around the legalizer
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set max_displacement 10
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
file delete $reports/eco1_placement_faults.rpt
check_placement -verbose -report_file_name $reports/eco1_placement_faults.rpt
if {[file exists $reports/eco1_placement_faults.rpt] && [string trim [read_file $reports/eco1_placement_faults.rpt]] ne ""} {
  fail "the placement is not legal after the patch ($reports/eco1_placement_faults.rpt)"
}

# the nets of every new cell and every net that gained or lost a pin lose their wires
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
detailed_route -output_drc $reports/eco1_drc.rpt -droute_time_limit $route(time_limit) -verbose 1
check_antennas -report_file $reports/eco1_antennas.rpt

filler_placement $route(fillers)
global_connect
file delete $reports/eco1_placement_faults.rpt
check_placement -verbose -report_file_name $reports/eco1_placement_faults.rpt
if {[file exists $reports/eco1_placement_faults.rpt] && [string trim [read_file $reports/eco1_placement_faults.rpt]] ne ""} {
  fail "the placement is not legal after the fill ($reports/eco1_placement_faults.rpt)"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_eco1_$net.rpt
}
check_supply_pins

# the chains as stitched now: from each scan input through flops and buffers to its scan output
read_constraints $::env(FUNC_SDC)
set domain {}
foreach clock {fab_clk core_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict set domain $inst $clock
    }
  }
}

# the next scan flop from a net, or the scan output, through the hold buffers and the inverter pairs
# of timing repair on the hop
proc shift_load {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return $inst
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV)} $kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[llength [$output getBTerms]] == 1 && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
        return $output
      }
      set found [shift_load $output [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set summary [open $reports/scan_chains.rpt w]
set counted 0
for {set index 0} {$index < $scan(chains)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    set next [shift_load $net 16]
    if {$next eq "" || [string match "scan_out*" [$next getName]] || ![dict exists $domain $next]} break
    if {[lsearch -exact $chain $next] >= 0} {
      fail "chain $index loops at [$next getName]"
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  if {$next eq "" || ![string match "scan_out*" [$next getName]]} {
    fail "chain $index stops after [llength $chain] flops, at [[lindex $chain end] getName]"
  }
  set clocks [lsort -unique [lmap inst $chain {dict get $domain $inst}]]
  if {[llength $clocks] != 1} {
    fail "chain $index mixes clocks $clocks"
  }
  set last [lindex $chain end]
  foreach pattern $scan(sync_pattern) {
    if {[string match $pattern [plain [$last getName]]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
  }
  puts $summary [format "chain %d  %-8s %5d flops  first %s  last %s" $index $clocks \
    [llength $chain] [plain [[lindex $chain 0] getName]] [plain [$last getName]]]
  incr counted [llength $chain]
}
close $summary
if {$counted != [dict size $domain]} {
  fail "the chains hold $counted of [dict size $domain] scan flip-flops"
}

save_stage $stage

set record [open $reports/eco1.rpt w]
puts $record "# functional ECO on [file tail $start], patch [file tail $patch]"
puts $record [format "cells added          %d" [llength $added]]
puts $record [format "cells removed        %d" [llength $removed]]
puts $record [format "nets rerouted        %d" [dict size $touched]]
puts $record [format "nets dropped         %d" $dropped]
puts $record [format "scan flip-flops      %d in %d chains" $counted $scan(chains)]
close $record
puts [read_file $reports/eco1.rpt]
puts [read_file $reports/scan_chains.rpt]
