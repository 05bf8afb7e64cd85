source flow/load.tcl
set reports $::env(FLOW_BAD_DIR)/reports
file mkdir $reports
load_stage detail_place

# first standard cell with a VDD pin, taken off its net
set cut ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    set cut [$inst getName]
    break
  }
}
if {$cut eq ""} {
  error "no cell with a connected VDD pin"
}
puts "unpowered cell: $cut"

check_supply_pins
