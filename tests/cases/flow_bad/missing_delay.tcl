source flow/load.tcl
set reports $::env(FLOW_BAD_DIR)/reports
file mkdir $reports
load_stage detail_place

# sdc copy without the max input delay of chd_ready
set text [read_file $::env(FUNC_SDC)]
set line {set_input_delay {*}$core -max 450 [get_ports chd_ready]}
set copy [string map [list $line ""] $text]
if {$copy eq $text} {
  error "$::env(FUNC_SDC) has no line '$line'"
}
set sdc $::env(FLOW_BAD_DIR)/missing_delay.sdc
set handle [open $sdc w]
puts -nonewline $handle $copy
close $handle

read_constraints $sdc
check_constraints missing_delay
