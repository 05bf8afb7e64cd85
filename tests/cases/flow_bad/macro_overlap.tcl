source flow/load.tcl
load_stage detail_place

# last macro onto the first
# the database refuses to move a FIRM instance, so the status is lowered for the move
set stack [macros]
set moved [lindex $stack end]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $stack 0] getLocation]
$moved setPlacementStatus FIRM

check_macros
