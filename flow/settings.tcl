# platform
set platform(site) asap7sc7p5t
set platform(tap_cell) TAPCELL_ASAP7_75t_R
set platform(buffer) BUFx2_ASAP7_75t_R
set platform(signal_layers) M2-M7
set platform(clock_layers) M4-M7
set platform(power_layers) {M8 M9}
set platform(supply_pin_layer) M9
set platform(macro_cell) fakeregfile_128x64
set platform(layer_resistance) {M8 8.4e-3 M9 8.9e-3}

# floorplan
set floorplan(utilization) 0.54
set floorplan(aspect) 1.6
# die 1.6:1 in whole sites and rows, no larger than the outline frozen with the RTL at e348bda
# (19,309 um^2); the core is the die less the margins (doc/spec.rst, Floorplan)
set floorplan(die_width) 175.392
set floorplan(die_height) 109.62
# core margins: west south east north
set floorplan(core_margin) {1.35 1.35 1.35 1.35}
set floorplan(north_band) 6.0
set floorplan(west_strip) 16.2
set floorplan(macro_halo) 1.5
# stack gap: 24 nm puts the turned bank's pins on the M4 tracks, four tracks more keep the facing VSS pins apart
set floorplan(stack_gap) 0.216
set floorplan(tap_distance) 25
set floorplan(min_row_width) 14.0

# pins
set pins(north) {par_valid par_data* par_ready}
set pins(south) {chd_valid chd_last chd_beam* chd_ready chd_data*}
set pins(west) {dsc_valid dsc_data* dsc_ready core_rst_n core_clk fab_clk fab_rst_n ahb_* scan_en scan_in* scan_out*}
set pins(horizontal_layer) M4
set pins(vertical_layer) M5
set pins(track_pitch) 0.048
set pins(track_offset) 0.012
set pins(corner_keepout) 2.0

# grid
set grid(rail_width) 0.018
set grid(m5) {0.12 0.072 5.4 0.3}
set grid(m6) {0.288 0.096 5.4 0.513}
set grid(m7) {0.544 0.544 21.6 2.0}
set grid(m8) {1.6 1.6 10.8 4.0}
set grid(m9) {1.6 1.6 10.8 6.0}
set grid(macro_m7) {0.544 0.544 4.32 0.6}
set grid(m6_m7_cut_pitch) 0.078
set grid(m8_m9_cut_pitch) 0.114
set grid(macro_halo) 0.5

# scan
set scan(chains) 8
set scan(fab_chains) 1
set scan(flop_map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan(sync_pattern) {*sync*.stage1_q*}
set scan(enable_fanout) 24
# upper levels of the scan_en tree span up to the whole die, so they take fewer loads and a stronger buffer
set scan(enable_upper_fanout) 8
set scan(enable_upper_buffer) BUFx12f_ASAP7_75t_R
set scan(enable_buffer) BUFx4f_ASAP7_75t_R
set scan(band_height) 10.8

# slices
set slices(density) 0.55
set slices(max_rows) 32
# units whose columns take another number of rows, or whose flops another density: unit value ...
set slices(unit_rows) {}
set slices(unit_density) {}
set slices(east_units) {range staging_even read interp staging_odd sqrt}
set slices(south_units) {rotator}
set slices(centre_unit) read
set slices(units) {range sqrt interp rotator read staging}
set slices(unit_range) {lane u_range}
set slices(unit_sqrt) {lane u_sqrt}
set slices(unit_interp) {lane u_interp}
set slices(unit_rotator) {lane u_rotator}
set slices(unit_read) {lane rd_}
set slices(unit_staging) {loader stage}

# place
set place(density) 0.62
set place(seed) 1
set place(max_displacement) 10
# cells kept apart in placement: masters left right (sites) ...
set place(padding) {}
set place(setup_repair) 0
set place(setup_margin) 0

# spares: the lattice pitch of spare groups in um, or 0 for none
set spares(pitch) 0

# report
set report(path_count) 10

# slack table: registers that a metal-only change would touch, group patterns ...
set slack(change_registers) {}

# clock tree
set clock_tree(wire_layer) M5
set clock_tree(trunk_layers) M5-M6
set clock_tree(trunk_buffer) BUFx16f_ASAP7_75t_L
set clock_tree(trunk_step) 40.0
set clock_tree(trunk_inset) 2.0
set clock_tree(root_buffer) BUFx12f_ASAP7_75t_L
set clock_tree(buffers) {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tree(clock_only_cells) {CKINVDC*}
set clock_tree(max_skew) 25
set clock_tree(max_slew) 50
set clock_tree(cluster_size) 24
set clock_tree(macro_buffer) BUFx4f_ASAP7_75t_L
# a root buffer of the macros' own on the tap net, or empty for the register tree's root buffer
set clock_tree(macro_root) {}
set clock_tree(hold_margin) 15

# route
set route(adjustment) 0.25
set route(congestion_iterations) 100
set route(setup_limit) -20
# most gcell edges over capacity with which detailed routing may start; -1 reports them only
set route(overflow_limit) -1
# share of nets routed by their slack in the route after the repair, or empty for the router's default
set route(repair_critical_nets) {}
set route(fillers) {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route(time_limit) 5400

# post-route ECO: the flow's extracted slack has read up to 7.4 ps above sign-off's (runs/route-3.rst),
# so setup is repaired below 10 ps; hold below 5 ps
set eco(setup_margin) 10
set eco(hold_margin) 5
set eco(max_displacement) 10

# finish
set finish(physical_cells) {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
