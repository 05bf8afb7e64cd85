source flow/load.tcl
load_stage detail_place

# sdc copy with scan_en misspelt
set text [read_file $::env(FUNC_SDC)]
set line {set_case_analysis 0 [get_ports scan_en]}
set copy [string map [list $line {set_case_analysis 0 [get_ports scan_enable]}] $text]
if {$copy eq $text} {
  error "$::env(FUNC_SDC) has no line '$line'"
}
set sdc $::env(FLOW_BAD_DIR)/unmatched_port.sdc
set handle [open $sdc w]
puts -nonewline $handle $copy
close $handle

read_constraints $sdc
