source [file join [file dirname [info script]] load.tcl]
set eco_name $::env(ECO_NAME)
set stage ${eco_name}_route

# the changed nets alone, in a session of their own: every other net comes in as special wiring, which
# the router keeps as it is, since its incremental mode also moves neighbours and clock trunks
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

set changed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr changed
    if {[$net getWire] ne "NULL"} {
      fail "[$net getName] is to be routed but has wires"
    }
  }
}
puts "$changed nets to route on $eco(route_layers)"

set_routing_layers -signal $eco(route_layers)
global_route -congestion_report_file $reports/${eco_name}_congestion.rpt -verbose
lassign [split $eco(route_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/${eco_name}_route_drc.rpt \
  -droute_time_limit $route(time_limit) -verbose 1
set markers 0
if {[file exists $reports/${eco_name}_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read_file $reports/${eco_name}_route_drc.rpt]]
}
if {$markers} {
  fail "the router left $markers violations on the changed nets ($reports/${eco_name}_route_drc.rpt)"
}
write_def $build/${eco_name}_routed_nets.def
