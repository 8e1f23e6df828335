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

exit $failed
