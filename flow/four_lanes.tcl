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

# spares (run four-lanes-spares): groups of the mix on a 14 um lattice after global placement, held FIRM;
# a group's flops take fab_clk near the register slave and core_clk elsewhere; inputs go to the group's ties,
# split so that each tie holds eleven pins: kind master count tie ...
set spares(pitch) 14.0
set spares(south_band) 16.2
set spares(mix) {
  flop SDFHx1_ASAP7_75t_L 2 low
  tielo TIELOx1_ASAP7_75t_L 1 -
  nand2 NAND2x1_ASAP7_75t_L 2 low
  inv INVx1_ASAP7_75t_L 2 low
  xor2 XOR2x1_ASAP7_75t_L 1 low
  buf BUFx4f_ASAP7_75t_L 1 low
  tiehi TIEHIx1_ASAP7_75t_L 1 -
  nor2 NOR2x1_ASAP7_75t_L 2 high
  aoi22 AOI22x1_ASAP7_75t_L 1 high
  oai21 OAI21x1_ASAP7_75t_L 1 high
}
# search for a cell's place: sites each way in a row, then rows each way
set spares(site_search) 60
set spares(row_search) 40
set spares(fab_anchor) {u_regs.*}
set spares(fab_groups) 4
# legalization and the clock tree move registers by up to a few um after this; the report allows 15
set spares(placed_distance) 13.0

# the sequencer's and lanes' control and status registers and the register slave's, whose setup slack
# bounds what a change made with spares can add in front of them
set slack(change_registers) {
  sequencer {u_sequencer.state* u_sequencer.step* u_sequencer.running* u_sequencer.draining* u_sequencer.flushing*
    u_sequencer.flags* u_sequencer.counts_ok* u_sequencer.range_ok* u_sequencer.below_* u_sequencer.drift_*
    u_sequencer.clear* u_sequencer.enable_previous* u_sequencer.end_taken* u_sequencer.export_wait*
    u_sequencer.fifo_count* u_sequencer.fifo_read* u_sequencer.fifo_write* u_sequencer.group_*
    u_sequencer.lane_count* u_sequencer.pending* u_sequencer.second_pending* u_sequencer.saturated_seen*
    u_sequencer.tag_* u_sequencer.beam_load* u_sequencer.beams_*}
  register_slave {u_regs.*}
  lane_status {g_lane*.u_lane.busy* g_lane*.u_lane.starving* g_lane*.u_lane.hold* g_lane*.u_lane.negative*
    g_lane*.u_lane.window_error* g_lane*.u_lane.saturated*}
  lane_control {g_lane*.u_lane.next_valid* g_lane*.u_lane.issue_valid* g_lane*.u_lane.issue_side*
    g_lane*.u_lane.issue_last* g_lane*.u_lane.stage_valid* g_lane*.u_lane.stage_side* g_lane*.u_lane.stage_last*
    g_lane*.u_lane.check_fifo_write* g_lane*.u_lane.check_fifo_read* g_lane*.u_lane.check_fifo_count*
    g_lane*.u_lane.number_write* g_lane*.u_lane.number_read* g_lane*.u_lane.number_count*
    g_lane*.u_lane.check_needed* g_lane*.u_lane.check_first_pair*}
}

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
# the nets that cross a stack all have their shortest path in the same M6 rows, the only horizontal layer
# over a macro, and a route that weighs each net by its slack keeps them there: the route after the repair
# left 16 edges over capacity with it and none without it, with the first route still timed (run
# four-lanes-spares); routed setup was +27.2 ps against +26.2 ps
set route(repair_critical_nets) 0

# post-route ECO: the routed hold is held at least at that of the layout before (run four-lanes-route-1:
# +8.7 ps at FF in shift mode); the flow's extraction read the parent input paths 8.7 ps above sign-off
# (+27.2 against +18.5 ps, run four-lanes-spares), so setup is repaired below 45 ps, which kept +39.3 ps
# at sign-off where a margin of 35 kept +26.4 ps
set eco(setup_margin) 45
set eco(hold_margin) 10

# clock tree: the tree builder put the register tree's root 69 um below the top macros' clock pins, and
# they saw the clock only 24 ps ahead of the registers at SS and 14 ps at FF (run four-lanes-route-2);
# the macros get a root buffer of their own at the middle of the stacks, and stronger buffers at their pins
set clock_tree(macro_root) BUFx12f_ASAP7_75t_L
set clock_tree(macro_buffer) BUFx6f_ASAP7_75t_L
