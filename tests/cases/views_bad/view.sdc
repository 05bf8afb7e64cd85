create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 20.0000 core_clk
