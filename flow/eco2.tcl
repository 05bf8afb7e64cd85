source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set eco_name $::env(ECO_NAME)
set stage ${eco_name}_connected

# metal-only ECO on the frozen final database: spares reconnected by the patch, nothing placed, sized
# or removed; the changed nets lose their wires and are routed by eco2_route.tcl
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)

define_corners ss ff
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach corner {ss ff} libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(MACRO_LIB)
}
read_db $start
set_layer_values
set block [ord::get_db_block]

set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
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

# pins of the frozen netlist that the change takes over, as the boundary names them
set takeover {}
set ports {}
foreach line [split [read_file $::env(ECO_BOUNDARY)] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set target [lindex $line 1]
  if {[string first / $target] >= 0} {
    lappend takeover $target
  } elseif {[$block findBTerm $target] ne "NULL"} {
    lappend ports $target
  }
}

# the patch: new nets, and pins moved onto them; only spare cells and the pins taken over take part
set touched [dict create]
set taken {}
set handle [open $patch]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {[dict exists $nets $name]} {
        fail "the patch creates a net that exists: $name"
      }
      dict set nets $name [odb::dbNet_create $block $name]
    }
    connect {
      lassign $words - name pin net_name
      set inst [inst_named $name]
      if {![string match spare_* $name] && "$name/$pin" ni $takeover} {
        fail "the patch connects $name/$pin, which is neither a spare's nor a pin that the change takes over"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "$name has no pin $pin"
      }
      # spares and their tie nets are dont_touch, which refuses any edit until it is lifted
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
      }
      set net [net_named $net_name]
      $iterm connect $net
      $inst setDoNotTouch $kept
      dict set touched [$net getName] $net
      if {[string match spare_* $name] && [lsearch -exact $taken $inst] < 0} {
        lappend taken $inst
      }
    }
    default {
      fail "unknown patch line: $line"
    }
  }
}

# taken spares stay where they are, firm, and out of reach of any later repair
foreach inst $taken {
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "[$inst getName] is [$inst getPlacementStatus], not FIRM"
  }
}
foreach inst [$block getInsts] {
  set was [dict get $before [$inst getName]]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$was ne $now} {
    fail "[$inst getName] changed from $was to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  fail "the patch changed the number of cells"
}

# every input of a taken spare is on a net with a driver
foreach inst $taken {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
    set driven [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        incr driven
      }
    }
    if {$driven != 1} {
      fail "[$net getName] at [$inst getName]/[[$iterm getMTerm] getName] has $driven drivers"
    }
  }
}

# new paths before routing: setup at SS and hold at FF on the frozen database, with the changed
# nets estimated from their pins' places
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
set endpoints {}
foreach inst $taken {
  if {[[$inst getMaster] findMTerm D] ne "NULL"} {
    lappend endpoints [get_pins [get_full_name [sta::db_to_sta_inst $inst]]/D]
  }
}
foreach target $takeover {
  lassign [split $target /] cell pin
  if {$pin eq "D"} {
    lappend endpoints [get_pins [get_full_name [sta::db_to_sta_inst [$block findInst $cell]]]/D]
  }
}
foreach port $ports {
  lappend endpoints [get_ports $port]
}
set table [open $reports/${eco_name}_new_paths.rpt w]
puts $table "# endpoint setup_ss_ps hold_ff_ps (placement-estimated wires on the changed nets)"
set short {}
set untimed {}
set crossing {}
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  set setup_paths [find_timing_paths -to $endpoint -path_delay max -scenes func_ss]
  set hold_paths [find_timing_paths -to $endpoint -path_delay min -scenes func_ff]
  if {![llength $setup_paths]} {
    lappend untimed $name
    continue
  }
  set setup [get_property [lindex $setup_paths 0] slack]
  if {![llength $hold_paths]} {
    # the first synchronizer stage: the clocks have no fixed phase, so the crossing has a bound and no hold
    puts $table [format "%-40s %8.1f %8s" $name $setup crossing]
    lappend crossing $name
    if {$setup < $eco(setup_margin)} {
      lappend short $name
    }
    continue
  }
  set hold [get_property [lindex $hold_paths 0] slack]
  puts $table [format "%-40s %8.1f %8.1f" $name $setup $hold]
  if {$setup < $eco(setup_margin) || $hold < $eco(hold_margin)} {
    lappend short $name
  }
  report_checks -to $endpoint -path_delay max -scenes func_ss -fields {slew cap} -digits 1 \
    >> $reports/${eco_name}_new_paths_setup.rpt
  report_checks -to $endpoint -path_delay min -scenes func_ff -fields {slew cap} -digits 1 \
    >> $reports/${eco_name}_new_paths_hold.rpt
}
close $table
puts [read_file $reports/${eco_name}_new_paths.rpt]
if {[llength $untimed]} {
  fail "new paths without a setup check: $untimed"
}
if {[llength $crossing] != $eco(crossings)} {
  fail "$eco(crossings) new paths should cross between the clocks, and [llength $crossing] do: $crossing"
}
if {[llength $short]} {
  fail "new paths under the margins ($eco(setup_margin) ps setup, $eco(hold_margin) ps hold): $short"
}

# the changed nets lose their wires, and are listed for the router
set list [open $build/${eco_name}_nets.txt w]
dict for {name net} $touched {
  if {[$net isSpecial]} {
    fail "the patch touched the supply net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list [plain $name]
}
close $list
puts "[llength $taken] spares taken, [dict size $touched] nets changed"
save_stage $stage
