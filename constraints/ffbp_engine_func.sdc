# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# scan_en is held low in function, where it would select the chains and open the clock gates
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has a typical view only, so it carries twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# core_clk ports
set core [at_mean_arrival core_clk]

# parent samples, north
set parent_in [get_ports {par_valid par_data[*]}]
set_input_delay {*}$core -min 0 $parent_in
set_input_delay {*}$core -max 650 $parent_in
set_output_delay {*}$core -min 0 [get_ports par_ready]
set_output_delay {*}$core -max 650 [get_ports par_ready]

# child samples, south
set child_out [get_ports {chd_valid chd_data[*] chd_beam[*] chd_last}]
set_input_delay {*}$core -min 0 [get_ports chd_ready]
set_input_delay {*}$core -max 450 [get_ports chd_ready]
set_output_delay {*}$core -min 0 $child_out
set_output_delay {*}$core -max 450 $child_out

# descriptors and reset, west
set descriptor_in [get_ports {dsc_valid dsc_data[*] core_rst_n}]
set_input_delay {*}$core -min 0 $descriptor_in
set_input_delay {*}$core -max 500 $descriptor_in
set_output_delay {*}$core -min 0 [get_ports dsc_ready]
set_output_delay {*}$core -max 500 [get_ports dsc_ready]

# fab_clk ports
set fab [at_mean_arrival fab_clk]

# register bus and reset, west
set bus_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                       ahb_hprot[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set bus_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab -min 0 $bus_in
set_input_delay {*}$fab -max 1000 $bus_in
set_output_delay {*}$fab -min 0 $bus_out
set_output_delay {*}$fab -max 1000 $bus_out

# test ports, with the shift budget on the clock of each chain
set scan_core_out [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}$core -min 0 $scan_core_out
set_output_delay {*}$core -max 3000 $scan_core_out
set_output_delay {*}$fab -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$fab -max 3000 [get_ports {scan_out[0]}]

# the tester holds scan_in low in function, where only the deselected scan inputs read it
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_out is sampled by the tester in shift mode only; in function nothing receives it
set_false_path -to [get_ports {scan_out[*]}]

# clock domain crossings
# stage registers cross as data held under the synchronized ENABLE, status bits through
# synchronizers and counters as Gray codes, so each path needs only a bound of one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# the same bound for status and counters on their way to the bus
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# the two clocks have no fixed phase, so a hold check between them means nothing
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
