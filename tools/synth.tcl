set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
set_dont_use $::env(DONT_USE)

# design
read_rtl -undefined fixed -top $::env(DESIGN_TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# the macro comes from its Liberty view, also where the file list holds its simulation model
read_rtl -blackbox $::env(MACRO_CELL)

# keep every register of the rtl under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# placement and the clock tree take part of the period that synthesis sees
if {[info exists ::env(SYNTH_MARGIN_PS)] && $::env(SYNTH_MARGIN_PS) > 0} {
  set_clock_uncertainty -setup [expr {30 + $::env(SYNTH_MARGIN_PS)}] [get_clocks core_clk]
}

# words.v is the design as read with the netlist's register names, the reference
# of the equivalence check
synthesize -stages $out/stages -words $out/words.v

report_results
report_results > $out/synth.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/synth.v
