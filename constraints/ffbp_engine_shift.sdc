# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# shift mode runs the chains with scan_en high
set_case_analysis 1 [get_ports scan_en]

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

set core_in [get_ports {par_valid par_data[*] chd_ready dsc_valid dsc_data[*] core_rst_n scan_in[7] scan_in[6]
                        scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_out [get_ports {par_ready chd_valid chd_data[*] chd_beam[*] chd_last dsc_ready scan_out[7] scan_out[6]
                         scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core -min 0 $core_in
set_input_delay {*}$core -max 3000 $core_in
set_output_delay {*}$core -min 0 $core_out
set_output_delay {*}$core -max 3000 $core_out

# fab_clk ports, with chain 0
set fab [at_mean_arrival fab_clk]

set fab_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                       ahb_hprot[*] ahb_hwdata[*] ahb_hready fab_rst_n scan_in[0]}]
set fab_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[0]}]
set_input_delay {*}$fab -min 0 $fab_in
set_input_delay {*}$fab -max 3000 $fab_in
set_output_delay {*}$fab -min 0 $fab_out
set_output_delay {*}$fab -max 3000 $fab_out

# clock domain crossings
# functional paths between the clocks stay in the netlist in shift, where the two clocks still have
# no fixed phase, so they keep a bound of one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# the same bound in the other direction
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# no fixed phase, so no hold check between the clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
