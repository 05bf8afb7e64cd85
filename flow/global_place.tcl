source [file join [file dirname [info script]] load.tcl]
set stage global_place

load_stage slices
read_constraints $::env(FUNC_SDC)

# scan_en gets its own tree once the chains are stitched
set_dont_touch [get_nets scan_en]

# room beside pin-dense cells: masters left right, in sites
foreach {masters left right} $place(padding) {
  set_placement_padding -masters [get_lib_cells $masters] -left $left -right $right
}

# the slice registers stand firm while the rest is spread around them
global_placement -timing_driven -density $place(density) -random_seed $place(seed)

unset_dont_touch [get_nets scan_en]

# then they go back to placed, so that legalization moves them only where it must
set block [ord::get_db_block]
foreach line [split [read_file $build/slice_sites.txt] \n] {
  if {$line eq "" || [string match #* $line]} continue
  [$block findInst [lindex $line 0]] setPlacementStatus PLACED
}

check_constraints $stage
save_stage $stage
