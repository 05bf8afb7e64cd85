source [file join [file dirname [info script]] load.tcl]
set stage scan_stitch

load_stage spares
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $platform(buffer)]
set tree_master [$db findMaster $scan(enable_buffer)]
set upper_master [$db findMaster $scan(enable_upper_buffer)]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
    $iterm connect $net
  }
  return $net
}

proc add_buffer {master name input output location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# clock domain of each scan flip-flop
set domain {}
foreach clock {fab_clk core_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    if {[dict exists $domain $inst]} {
      fail "[$inst getName] is clocked by both clocks"
    }
    dict set domain $inst $clock
  }
}
foreach inst [flops] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $domain $inst]} {
    fail "[$inst getName] has no clock"
  }
}

# first stages of synchronizers: by name, or fed straight from a register of the other clock
proc first_stage {inst} {
  global domain scan
  foreach pattern $scan(sync_pattern) {
    if {[string match $pattern [plain [$inst getName]]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $domain [$iterm getInst]] &&
        [dict get $domain [$iterm getInst]] ne [dict get $domain $inst]} {
      return 1
    }
  }
  return 0
}

# serpentine order over bands of rows
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set band [expr {$y / [dbu $::scan(band_height)]}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# chain 0 holds the fab_clk flip-flops; the core_clk ones are cut into strips of equal count
set fab {}
set core {}
dict for {inst clock} $domain {
  if {$clock eq "fab_clk"} {
    lappend fab $inst
  } else {
    lappend core [list [lindex [center $inst] 0] $inst]
  }
}
set chains [list [serpentine $fab]]
set core_chains [expr {$scan(chains) - $scan(fab_chains)}]
set core [lsort -integer -index 0 $core]
set per_chain [expr {int(ceil(double([llength $core]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip {}
  foreach entry [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lappend strip [lindex $entry 1]
  }
  lappend chains [serpentine $strip]
}

# no chain ends on a synchronizer's first stage
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0 && [first_stage [lindex $chain $index]]} {incr index -1} {}
  if {$index != $last} {
    set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] \
      [list [lindex $chain $index]]]
  }
  lappend ordered $chain
}
set chains $ordered

# stitch: scan_in[i] through a buffer, QN to the next SI, the last QN through a buffer to scan_out[i]
set summary [open $reports/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set first [lindex $chain 0]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set si_net [odb::dbNet_create $block scan_in_buffered_$index]
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $si_net
  add_buffer $buffer_master scan_in_buffer_$index $in_net $si_net [center $first]

  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [lindex $chain [expr {$position - 1}]]
    set flop [lindex $chain $position]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [net_of [$previous findITerm QN]]
  }

  set last [lindex $chain end]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      odb::dbInst_destroy $driver
    }
  }
  add_buffer $buffer_master scan_out_buffer_$index [net_of [$last findITerm QN]] $out_net [center $last]

  puts $summary [format "chain %d  %-8s %5d flops  first %s  last %s" $index [dict get $domain $first] \
    [llength $chain] [plain [$first getName]] [plain [$last getName]]]
  incr index
}
close $summary

# ties left without loads by the old scan outputs go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# scan_en tree: clusters by halving the longer side, a buffer at the middle of each
proc clusters {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]
}

# buffers and inverter pairs on scan_en are taken out first, so that one tree serves every load
proc enable_sinks {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [[$inst getMaster] getName]
    if {[string match BUF* $kind] || [string match INV* $kind]} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[enable_sinks $output [expr {$inverted ^ [string match INV* $kind]}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      fail "scan_en reaches [$inst getName] inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [enable_sinks $enable_net] {
  $iterm disconnect
  $iterm connect $enable_net
  lassign [center [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
# levels of buffers up to one root, so that the port drives a single pin
set level 0
set fanout $scan(enable_fanout)
set master $tree_master
while {[llength $loads] > 1} {
  set next {}
  set count 0
  foreach cluster [clusters $loads $fanout] {
    set net [odb::dbNet_create $block scan_en_tree_${level}_$count]
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    set buffer [add_buffer $master scan_en_buffer_${level}_$count $enable_net $net $location]
    lappend next [list [$buffer findITerm A] {*}$location]
    incr count
  }
  set loads $next
  incr level
  set fanout $scan(enable_upper_fanout)
  set master $upper_master
}
global_connect

# check the chains from the netlist as stitched
set checked 0
for {set index 0} {$index < $scan(chains)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set visited {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [dict exists $domain $inst]} {
        set next $inst
      } elseif {$pin eq "A" && [string match scan_* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq "" || [dict exists $visited $next]} break
    dict set visited $next 1
    if {[dict exists $domain $next]} {
      dict set clocks [dict get $domain $next] 1
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Y] getNet]
    }
  }
  if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$index\]"} {
    fail "chain $index does not reach scan_out\[$index\]"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $index mixes clocks [dict keys $clocks]"
  }
  if {[first_stage $last]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  incr checked $length
}
if {$checked != [dict size $domain]} {
  fail "the chains hold $checked of [dict size $domain] scan flip-flops"
}
puts "scan_stitch: $scan(chains) chains over $checked flip-flops, scan_en through $level levels of buffers"

check_constraints $stage
write_verilog -remove_cells [list $platform(tap_cell)] $build/$stage.v
save_stage $stage

# the shift constraints must hold on the stitched netlist too
read_constraints $::env(SHIFT_SDC) shift
check_constraints ${stage}_shift
