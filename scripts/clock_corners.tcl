set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_CORNERS_DB)
set spef $::env(CLOCK_CORNERS_SPEF)
set root [file normalize [file join [file dirname [info script]] ..]]

# libraries of the corner, every threshold voltage and the macro
set libraries {}
foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    lappend libraries {*}[glob -nocomplain $::env(CLOCK_CORNERS_LIB_DIR)/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${issue}.lib*]
  }
}
lappend libraries $::env(CLOCK_CORNERS_LIB_DIR)/fakeregfile_128x64.lib
if {[llength $libraries] != 16} {
  puts "clock corners: FAIL $corner has [llength $libraries] Liberty files, not 16"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
if {![file exists $spef]} {
  puts "clock corners: FAIL parasitics $spef are missing"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/constraints/are_slice.func.sdc
set_propagated_clock [all_clocks]

# The derates margin the checks and not the tree, so the arrivals are read without them.
unset_timing_derate
sta::worst_slack_cmd max

proc arrival {pin clock} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# register and macro clock pins; clock gates carry gating checks and are left out
set failed 0
foreach clock {clk ring_clk} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]] {
    if {[get_property $pin lib_pin_name] in {rclk wclk} && $clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
      lappend pins $pin
    }
  }
  set times {}
  set missing 0
  foreach pin $pins {
    set time [arrival $pin $clock]
    if {$time eq ""} {
      incr missing
    } else {
      lappend times $time
    }
  }
  if {$missing || ![llength $times]} {
    puts "clock corners: FAIL $corner $clock: $missing of [llength $pins] clock pins have no arrival"
    set failed 1
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock corners: %s %s sinks %d min %.1f mean %.1f max %.1f spread %.1f ps" \
    $corner $clock [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Stream port registers: the first register behind each s_axis and m_axis input and the last
# one ahead of each output, through buffers and inverters only. Their arrival sets the port
# budgets that the top balances against.
proc through {pin} {
  set cell [get_cells -of_objects $pin]
  return [regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]
}
set registers {}
foreach port [get_ports {s_axis_* m_axis_*}] {
  set nets [list [get_nets [get_full_name $port]]]
  if {[get_property $port direction] eq "input"} {
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[through $pin]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "D"} {
          dict set registers [get_full_name $cell] 1
        }
      }
    }
  } else {
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        if {[through $pin]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        } elseif {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
          dict set registers [get_full_name $cell] 1
        }
      }
    }
  }
}
set times {}
foreach name [dict keys $registers] {
  set time [arrival [get_pins $name/CLK] clk]
  if {$time ne ""} {
    lappend times $time
  }
}
if {[llength $times] < 100 || [llength $times] != [dict size $registers]} {
  puts "clock corners: FAIL $corner: [llength $times] of [dict size $registers] stream port registers have a clk arrival"
  set failed 1
} else {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock corners: %s clk port registers %d min %.1f mean %.1f max %.1f spread %.1f ps" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

  # mean arrival held to a target, as "CORNER PS ..." with a tolerance
  if {[info exists ::env(CLOCK_PORT_TARGET)] && [dict exists $::env(CLOCK_PORT_TARGET) $corner]} {
    set target [dict get $::env(CLOCK_PORT_TARGET) $corner]
    set tolerance $::env(CLOCK_PORT_TOLERANCE_PS)
    set verdict [expr {abs($mean - $target) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "clock corners: %s %s port registers mean %.1f ps against %.1f ps (within %.1f ps)" \
      $verdict $corner $mean $target $tolerance]
  }
}

exit $failed
