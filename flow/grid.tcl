add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid_name layers {prefix ""}} {
  foreach layer $layers {
    lassign $::grid($prefix[string tolower $layer]) width spacing pitch offset
    add_pdn_stripe -grid $grid_name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}

# core: rails on M1 and M2, straps on M5 to M9, supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins $platform(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_straps core {M5 M6 M7 M8 M9}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default cuts between M6 and M7 and between M8 and M9 stand too close for the rule deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid(m8_m9_cut_pitch)

# macros: M5 and M6 straps over the M4 supply pins, and M7 straps narrow enough that every macro
# meets the core's M8 straps whatever its place
define_pdn_grid -name macro -macro -cells $platform(macro_cell) -voltage_domains CORE -halo $grid(macro_halo)
add_straps macro {M5 M6}
add_straps macro {M7} macro_
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid macro -layers {M7 M8}

pdngen
