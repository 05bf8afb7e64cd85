# The four-lane derivative's settings, read on top of flow/settings.tcl (make four-lanes-*).
# Its outline was derived once from 54% starting utilization of its own synthesis (10,848.2 um^2 of cells
# and 2,247.2 um^2 of eight macros) at 1.6:1, in whole sites and rows with 1.35 um margins, by the
# floorplan stage with a die width of 0 (runs/four-lanes-synth.rst); it is fixed here and does not grow.
set floorplan(die_width) 200.448
set floorplan(die_height) 125.28

# place
# synthesis left full-adder chains of regular-Vt cells 80 ps short in the range generator and rotator
# (runs/four-lanes-place.rst), so the placed design gets setup repair before the clock tree
set place(setup_repair) 1
set place(setup_margin) 10
