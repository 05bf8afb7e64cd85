# setup is judged at SS and hold at both corners; the macro has one typical view, read into each
proc load_corners {stage} {
  define_corners ss ff
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  foreach corner {ss ff} libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
  }
  read_db $::build/$stage.odb
  set_layer_values
}

# function and shift as two modes, each timed at both corners; shift holds scan_en high, so only
# there are the scan inputs and the chain links timed
proc read_modes {{parasitics ""}} {
  read_constraints $::env(FUNC_SDC) func
  read_constraints $::env(SHIFT_SDC) shift
  set spef [expr {$parasitics eq "" ? {} : [list -spef $parasitics]}]
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)] {*}$spef
    define_scene ${mode}_ff -mode $mode -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIB)] {*}$spef
  }
}

# rising arrival at a pin in ps, midway between early and late
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc worst_slack {delay corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc total_negative_slack {delay corner} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return $total
}

# clock pins of the registers of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
    lappend found $pin
  }
  return $found
}

proc macro_clock_pins {} {
  set found {}
  foreach inst [macros] {
    foreach name {rclk wclk} {
      lappend found [sta::db_to_sta_pin [$inst findITerm $name]]
    }
  }
  return $found
}

# insertion (mean, least and latest register arrival) of each clock and the lead of the macro clock pins
proc report_clock_arrivals {file} {
  set report [open $file w]
  foreach corner {ss ff} {
    foreach clock {core_clk fab_clk} {
      set times {}
      foreach pin [register_clock_pins $clock] {
        set time [rise_arrival $pin func_$corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set ::insertion($clock,$corner) $mean
      set ::spread($clock,$corner) [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      puts $report [format "%s %-8s registers %5d  insertion %6.1f ps  earliest %6.1f  latest %6.1f  spread %5.1f" \
        $corner $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        $::spread($clock,$corner)]
    }
    set leads {}
    foreach pin [macro_clock_pins] {
      set arrival [rise_arrival $pin func_$corner]
      set lead [expr {$::insertion(core_clk,$corner) - $arrival}]
      lappend leads $lead
      puts $report [format "%s macro %-50s arrival %6.1f ps  lead %5.1f ps" $corner [get_full_name $pin] $arrival $lead]
    }
    set ::macro_lead($corner) [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    puts $report [format "%s macro lead %.1f to %.1f ps" $corner {*}$::macro_lead($corner)]
  }
  close $report
}

# one corner alone, for the timing views
proc load_corner {stage corner} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  foreach lib [dict get [list ss $::env(SLOW_LIBS) ff $::env(FAST_LIBS)] $corner] {
    read_liberty $lib
  }
  read_liberty $::env(MACRO_LIB)
  read_db $::build/$stage.odb
  set_layer_values
}
