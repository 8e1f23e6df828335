# sta scripts/check_view_timing.tcl, with VIEWS, VIEW_CORNER, VIEW_MODE, VIEW_LIBRARIES,
# SIGNOFF_TIMING, VIEW_SDC (the mode's hand-off SDC unless a case names another) and VIEW_TOLERANCE_PS
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
# A planted case names a VIEW_TAG_PREFIX, so that its files do not replace those of the views,
# which check_view_model.tcl reads.
set tag [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
if {[info exists ::env(VIEW_TAG_PREFIX)]} {
  set tag $::env(VIEW_TAG_PREFIX)$tag
}
set views $::env(VIEWS)
set sdc $::env(VIEW_SDC)
set tolerance $::env(VIEW_TOLERANCE_PS)
set failed 0
proc fail {message} {
  global failed
  puts "FAIL $message"
  incr failed
}

# The SDC must be plain: it is read first by an interpreter that knows only SDC commands and
# queries, so that a sourced file, a variable, a helper or any other Tcl fails here.
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_driving_cell
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_max_fanout set_max_transition set_max_capacitance
  set_disable_timing set_clock_groups set_operating_conditions set_units
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_clocks all_inputs all_outputs all_registers current_design}
set plain [interp create -safe]
foreach command [$plain eval info commands] {
  $plain hide $command
}
proc accept {args} {
  return ""
}
foreach command $sdc_commands {
  interp alias $plain $command {} accept
}
set channel [open $sdc]
set text [read $channel]
close $channel
set command ""
set number 0
foreach line [split $text \n] {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[catch {$plain eval $command} message]} {
    fail "plain SDC [file tail $sdc] line $first: $message"
    exit 1
  }
  set command ""
}
puts "plain SDC [file tail $sdc]"

# Sign-off counts the port budgets at each corner from its own register nearest the mean, and
# two registers with the same midway arrival can differ by a few ps in early and late arrival.
# The endpoints are therefore compared with that register as -reference_pin, and the hand-off
# pin is held to it by VIEW_REFERENCE_TOLERANCE_PS below.
set chosen {}
set channel [open $::env(SIGNOFF_TIMING)/$mode/$corner/sta.tsv]
while {[gets $channel line] >= 0} {
  if {[regexp {^nearest\t([^,]+),(.*)$} $line -> clock pin]} {
    dict set chosen $clock $pin
  }
}
close $channel
set compared $text
dict for {clock pin} $chosen {
  set compared [regsub -all "(-clock $clock -reference_pin \\\[get_pins \\{)\[^\\}\]*" $compared "\\1$pin"]
}
set compared_sdc [file join $::env(VIEW_WORK) check_view_timing_$tag.sdc]
set channel [open $compared_sdc w]
puts -nonewline $channel $compared
close $channel

# the hand-off views in a plain session
foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}
read_verilog $views/are_slice.v
link_design are_slice
read_sdc $compared_sdc
read_spef $views/are_slice_$corner.spef
set_operating_conditions -analysis_type on_chip_variation
report_parasitic_annotation

# each endpoint's least slack, with the startpoint of its worst path
proc slacks {side} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  return $found
}

proc signoff_slacks {side} {
  global corner mode
  set found {}
  set channel [open $::env(SIGNOFF_TIMING)/$mode/$corner/sta.tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    lassign $fields - - role port slack pin start
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack $start]
    }
  }
  close $channel
  if {![dict size $found]} {
    fail "no $side slacks in sign-off's timing at $corner"
  }
  return $found
}

set inputs {}
foreach port [all_inputs] {
  dict set inputs [get_full_name $port] 1
}
set outputs {}
foreach port [all_outputs] {
  dict set outputs [get_full_name $port] 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set signoff {}
set channel [open $::env(VIEW_WORK)/check_timing_$tag.tsv w]
foreach {side check} {max setup min hold} {
  set here [slacks $side]
  set there [signoff_slacks $side]
  dict set signoff $side $there
  set worst {register {0.0 -} port {0.0 -}}
  set missing 0
  dict for {pin values} $there {
    lassign $values expected start
    if {![dict exists $here $pin]} {
      incr missing
      if {$missing <= 10} {
        fail "$check $corner $pin has a slack at sign-off and none here"
      }
      continue
    }
    set slack [lindex [dict get $here $pin] 0]
    set kind [expr {[dict exists $outputs $pin] || [dict exists $inputs $start] ? "port" : "register"}]
    set difference [expr {$slack - $expected}]
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $pin]
    }
    if {abs($difference) > $tolerance} {
      fail [format "%s %s %s %.2f ps here, %.2f ps at sign-off" $check $corner $pin $slack $expected]
    }
    puts $channel [join [list $side $pin $kind $slack $expected] \t]
  }
  if {$missing > 10} {
    fail "$check $corner [expr {$missing - 10}] more endpoints have no slack here"
  }
  dict for {pin values} $here {
    if {![dict exists $there $pin]} {
      fail "$check $corner $pin has a slack here and none at sign-off"
    }
  }
  foreach kind {register port} {
    lassign [dict get $worst $kind] difference pin
    puts [format "%s %s: %d endpoints, worst %s difference %+.3f ps at %s" $check $corner \
      [dict size $there] $kind $difference $pin]
  }
}
close $channel

# Port slacks for the harness: each port's least slack, and the span of its worst path inside
# the block (clock latency and data delay). An input's slack is sign-off's own where sign-off's
# worst path to that endpoint starts at the port, and otherwise this session's. Paths under
# set_max_delay alone (the resets) have no budget to compare and are left out.
proc span {end direction} {
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  if {$direction eq "output"} {
    return $arrival
  }
  set first [lindex [get_property $end points] 0]
  return [expr {[$end target_clk_delay] * 1e12 + $arrival - [get_property $first arrival]}]
}
proc port_path {side args} {
  set best ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      continue
    }
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $end endpoint]] $end [get_full_name [get_property $end startpoint]]]
    }
  }
  return $best
}

# write_timing_model gives an output one clock-to-output arc, from its latest path. Where the
# earliest path starts at another register, the harness is held to the hold slack of the latest
# path, and the difference is reported.
set channel [open $::env(VIEW_WORK)/ports_$tag.tsv w]
set sources {signoff 0 plain 0 latest 0}
set latest {}
foreach side {max min} {
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} {
      continue
    }
    set direction [expr {[dict exists $inputs $name] ? "input" : "output"}]
    set best [port_path $side [expr {$direction eq "input" ? "-from" : "-to"}] $port]
    if {$best eq ""} {
      continue
    }
    lassign $best slack endpoint end start
    set span [span $end $direction]
    set source plain
    set earliest ""
    if {[dict exists $signoff $side $endpoint]} {
      lassign [dict get $signoff $side $endpoint] expected signoff_start
      if {$direction eq "output" || $signoff_start eq $name} {
        set slack $expected
        set source signoff
      }
    }
    if {$direction eq "output" && $side eq "max"} {
      dict set latest $name $start
    }
    if {$direction eq "output" && $side eq "min" && [dict exists $latest $name] && [dict get $latest $name] ne $start} {
      set earliest [format "%.3f %s %.3f" $slack $start $span]
      set from [get_pins -quiet [dict get $latest $name]]
      if {$from eq ""} {
        set from [get_ports [dict get $latest $name]]
      }
      lassign [port_path min -from $from -to $port] slack - end -
      set span [span $end $direction]
      set source latest
    }
    dict incr sources $source
    puts $channel [join [list $side $name $slack $span $source $earliest] \t]
  }
}
close $channel
puts "port slacks: [dict get $sources signoff] from sign-off's endpoints, [dict get $sources plain] from this session,\
  [dict get $sources latest] held to their latest path"

# Reference pins: a -max budget counts from its pin's late arrival and a -min budget from its
# pin's early arrival. Each is held to the same arrival of the register that sign-off chose at
# this corner alone, whose arrivals the harness counts from.
set reference_tolerance $::env(VIEW_REFERENCE_TOLERANCE_PS)
set hand_off {}
foreach {- clock pin side} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\] -(max|min) } $text] {
  if {[dict exists $hand_off $clock $side] && [dict get $hand_off $clock $side] ne $pin} {
    fail "reference $clock: the -$side budgets name more than one pin"
  }
  dict set hand_off $clock $side $pin
}
if {![dict size $hand_off]} {
  fail "reference: [file tail $sdc] has no budget with -reference_pin and -max or -min"
}
set channel [open $::env(VIEW_WORK)/reference_$tag.tsv w]
dict for {clock sides} $hand_off {
  if {[dict size $sides] != 2} {
    fail "reference $clock: [file tail $sdc] has budgets of one side only"
    continue
  }
  set early [get_property [get_pins [dict get $sides min]] arrival_min_rise]
  set late [get_property [get_pins [dict get $sides max]] arrival_max_rise]
  if {[dict exists $chosen $clock]} {
    set counted [get_pins [dict get $chosen $clock]]
    set counted_early [get_property $counted arrival_min_rise]
    set counted_late [get_property $counted arrival_max_rise]
  } else {
    set counted_early $early
    set counted_late $late
  }
  puts $channel [join [list $clock $counted_early $counted_late] \t]
  set line [format "reference %s %s: -min pin early %.2f ps, -max pin late %.2f ps" $clock $corner $early $late]
  if {[dict exists $chosen $clock]} {
    append line [format ", sign-off's %s %.2f and %.2f ps" [dict get $chosen $clock] $counted_early $counted_late]
    foreach side {min max} here [list $early $late] there [list $counted_early $counted_late] {
      set off [expr {abs($here - $there)}]
      if {$off > $reference_tolerance} {
        fail [format "reference %s %s: the hand-off -%s pin lies %.2f ps from sign-off's, %.2f ps allowed" \
          $clock $corner $side $off $reference_tolerance]
      }
    }
  }
  puts $line
}
close $channel

if {$failed} {
  puts "check_view_timing: $mode $corner failed"
  exit 1
}
puts "check_view_timing: $mode $corner passed within $tolerance ps"
