source flow/load.tcl
set reports $::env(FLOW_BAD_DIR)/reports
file mkdir $reports
load_stage detail_place

read_constraints $::env(FUNC_SDC)
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/clean_grid_$net.rpt
}
check_supply_pins
check_constraints clean
