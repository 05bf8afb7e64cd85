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

# slices (runs/four-lanes-route-2.rst)
# the 256-bit parent sample is dealt to the staging registers of all four lanes, so each inner stack
# is crossed by that many wires on M6, the only horizontal layer over the macros; staging columns of 64
# rows spread them over 35 um of the stack's height instead of 18
set slices(unit_rows) {staging_even 64 staging_odd 64 range 48}
# the range generator's flops at the common density left no room for its adders: its band was 90 to
# 97% full over 20 um, and the global routes over it ran short of M2 and M4 beside the M5 straps; at
# 0.4 and 48 rows flops and adders fit
set slices(unit_density) {range 0.4}

# full adders carry five signal pins in 14 sites and filled the gaps between the range generator's
# flops; a site kept free on each side spreads them
set place(padding) {FAx1_ASAP7_75t_* 1 1}

# route: the global route that detailed routing starts from leaves 13 gcell edges over capacity, all on
# M6 over the stacks (51 in run four-lanes-route-1); the limit keeps a layout that leaves more from routing
set route(overflow_limit) 13

# post-route ECO: the routed setup and hold are held at least at those of the layout before
# (run four-lanes-route-1: +21.8 ps setup, +8.7 ps hold at FF in shift mode)
set eco(setup_margin) 25
set eco(hold_margin) 10

# clock tree: the tree builder put the register tree's root 69 um below the top macros' clock pins, and
# they saw the clock only 24 ps ahead of the registers at SS and 14 ps at FF (run four-lanes-route-2);
# the macros get a root buffer of their own at the middle of the stacks, and stronger buffers at their pins
set clock_tree(macro_root) BUFx12f_ASAP7_75t_L
set clock_tree(macro_buffer) BUFx6f_ASAP7_75t_L
