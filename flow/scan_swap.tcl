source [file join [file dirname [info script]] load.tcl]
set stage scan_swap

load_stage floorplan
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flip-flop becomes its scan twin of the same size and threshold, with SE on scan_en
set swapped 0
foreach inst [flops] {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> kind flavour]} continue
  if {![dict exists $scan(flop_map) $kind]} continue
  set scan_master [$db findMaster [dict get $scan(flop_map) $kind]$flavour]
  if {$scan_master eq "NULL"} {
    fail "no scan flop [dict get $scan(flop_map) $kind]$flavour"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # each flip-flop shifts from itself until the chains are stitched after placement
  set output [[$scan_inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_shift]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
global_connect

# no plain flip-flop may remain
set plain {}
foreach inst [flops] {
  if {![[$inst getMaster] isBlock] &&
      [[$inst getMaster] findMTerm SI] eq "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flip-flops have no scan twin, such as [lindex $plain 0]"
}
puts "scan_swap: $swapped flip-flops replaced by scan flip-flops"

check_constraints $stage
save_stage $stage
