source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# one corner a session: with both loaded, the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
# the views' file and library name, the design's own or a configuration's
set name $::env(VIEW_NAME)

load_corner finish $corner
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
read_spef $build/finish.spef

write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
