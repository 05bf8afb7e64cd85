set platform(signal_layers) M2-M9
set platform(clock_layers) M4-M7
set platform(power_layers) {M9}
set platform(supply_pin_layer) M9
set floorplan(utilization) 0.60
set floorplan(west_strip) 16.2
set floorplan(macro_halo) 0
set scan(chains) 8
