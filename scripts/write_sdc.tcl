# Writes the hand-off SDC of the signed-off database: the mode's constraints in plain SDC, with
# the port budgets counted from a register pin in place of the sign-off helper's mean arrival.
# tclsh scripts/write_sdc.tcl MODE MODE_SDC ARRIVALS_FOLDER OUTPUT CORNER...
lassign $argv mode_name mode_sdc arrivals output
set corners [lrange $argv 4 end]
set helper /opt/signoff/sdc.tcl

# register arrivals at each corner, from scripts/register_arrival.tcl
set arrival {}
foreach corner $corners {
  set channel [open $arrivals/arrival_${mode_name}_$corner.tsv]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] clock pin early late
    dict set arrival $clock $pin $corner [list $early $late]
  }
  close $channel
}

# Sign-off counts the port budgets at each corner from the register whose arrival, midway between
# early and late, lies nearest the mean of all registers. Two registers with the same midpoint
# can differ by over 1 ps in early and late arrival, so the reference pin here is the register
# whose early and late arrivals lie nearest to those of each corner's nearest register, at every
# corner together.
set chosen {}
set table {}
dict for {clock pins} $arrival {
  set complete {}
  foreach pin [lsort [dict keys $pins]] {
    if {[dict size [dict get $pins $pin]] == [llength $corners]} {
      lappend complete $pin
    }
  }
  if {![llength $complete]} {
    error "write_sdc: $clock has no register timed at every corner"
  }
  set mean {}
  set nearest {}
  foreach corner $corners {
    set sum 0.0
    foreach pin $complete {
      lassign [dict get $pins $pin $corner] early late
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    dict set mean $corner [expr {$sum / [llength $complete]}]
    set best ""
    foreach pin $complete {
      lassign [dict get $pins $pin $corner] early late
      set off [expr {abs(($early + $late) / 2.0 - [dict get $mean $corner])}]
      if {$best eq "" || $off < $best_off} {
        set best $pin
        set best_off $off
      }
    }
    dict set nearest $corner [dict get $pins $best $corner]
  }
  set best ""
  foreach pin $complete {
    set off 0.0
    foreach corner $corners {
      lassign [dict get $pins $pin $corner] early late
      lassign [dict get $nearest $corner] nearest_early nearest_late
      set off [expr {max($off, abs($early - $nearest_early), abs($late - $nearest_late))}]
    }
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  dict set chosen $clock $best
  foreach corner $corners {
    lassign [dict get $pins $best $corner] early late
    lassign [dict get $nearest $corner] nearest_early nearest_late
    lappend table [format "#   %-9s %-6s %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $corner [dict get $mean $corner] \
      $early $late $nearest_early $nearest_late]
  }
}

# Each word as SDC text. Object queries stay as the mode's file wrote them, and a list of
# register pins that the file gathered by query is written out by name.
proc sdc_word {word} {
  if {[string match {\[*\]} $word] || [regexp {^[-A-Za-z0-9_.:*/]+$} $word]} {
    return $word
  }
  if {[llength $word] > 0 && [llength [lsearch -all -inline -not -glob $word pin:*]] == 0} {
    return "\[get_pins {[join [lmap pin $word {string range $pin 4 end}]]}\]"
  }
  return "{$word}"
}

# Register data pins by clock, for a mode file that gathers them with all_registers.
set data_pins {}
set channel [open $arrivals/data_pins_${mode_name}_[lindex $corners 0].tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] clock pin
  dict lappend data_pins $clock pin:$pin
}
close $channel
proc registers {args} {
  global data_pins
  if {[llength $args] != 4 || [lindex $args 0] ne "-clock" || [lrange $args 2 end] ne {-edge_triggered -data_pins}} {
    error "write_sdc: all_registers $args has no plain SDC form here"
  }
  set clock [lindex $args 1]
  if {![dict exists $data_pins $clock]} {
    error "write_sdc: no data pins of $clock"
  }
  return [dict get $data_pins $clock]
}
proc full_name {object} {
  if {![string match pin:* $object]} {
    error "write_sdc: get_full_name of $object"
  }
  return [string range $object 4 end]
}

# The mode's file runs in an interpreter of its own, in which SDC commands are recorded with
# their line, object queries return their own text, and at_mean_arrival returns the chosen pin.
set recorded {}
proc record {frame command args} {
  global recorded
  if {[dict get $frame type] ne "source"} {
    error "write_sdc: $command is not called from the mode's file"
  }
  dict lappend recorded [dict get $frame line] [join [lmap word [list $command {*}$args] { sdc_word $word }]]
}
proc reference {clock} {
  global chosen
  if {![dict exists $chosen $clock]} {
    error "write_sdc: no register arrival of $clock"
  }
  return [list -clock $clock -reference_pin "\[get_pins {[dict get $chosen $clock]}\]"]
}
# A bus subscript left bare, as in scan_out[*], stays as written, as it does in the timer.
proc refuse {command args} {
  if {[regexp {^[0-9*:]+$} $command] && ![llength $args]} {
    return "\[$command\]"
  }
  error "write_sdc: the mode's file calls $command, which has no plain SDC form here"
}

set commands {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
  set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_max_fanout set_max_transition set_max_capacitance set_disable_timing set_clock_groups}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs current_design}
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set mode [interp create]
interp alias $mode record {} record
interp alias $mode at_mean_arrival {} reference
interp alias $mode all_registers {} registers
interp alias $mode get_full_name {} full_name
interp alias $mode unknown {} refuse
foreach command $commands {
  $mode eval [string map [list COMMAND $command] {
    proc COMMAND args { record [info frame -1] COMMAND {*}$args }
  }]
}
foreach query $queries {
  $mode eval [string map [list QUERY $query] {
    proc QUERY args { return "\[[string trim "QUERY [join [lmap word $args { sdc_word $word }]]"]\]" }
  }]
}
interp alias $mode sdc_word {} sdc_word
$mode eval {rename source source_file}
$mode eval [string map [list HELPER $helper] {
  proc source {file} {
    if {$file ne "HELPER"} {
      error "write_sdc: the mode's file sources $file"
    }
  }
}]
$mode eval [list source_file $mode_sdc]

# Comments go with the command below them. A comment above a command that did not run (the
# flow's branches) is dropped with it.
set channel [open $mode_sdc]
set lines [split [read $channel] \n]
close $channel
set text {}
set waiting {}
set block {}
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {[string match #* $line]} {
    lappend block $line
    continue
  }
  if {[llength $block]} {
    lappend waiting $block
    set block {}
    set adjacent 1
  } else {
    set adjacent 0
  }
  if {$line eq ""} {
    continue
  }
  if {[dict exists $recorded $number]} {
    if {[llength $waiting]} {
      lappend text ""
      foreach comments $waiting {
        lappend text {*}$comments
      }
    }
    lappend text {*}[dict get $recorded $number]
    set waiting {}
  } elseif {$adjacent && [lindex [split $line] 0] in $commands} {
    set waiting [lrange $waiting 0 end-1]
  }
}

set channel [open $output w]
puts $channel "# Written by scripts/write_sdc.tcl from [file tail $mode_sdc] and the routed database. Times in ps."
puts $channel "#"
puts $channel "# Port budgets count from the mean clock arrival at the block's registers. The -reference_pin"
puts $channel "# is the register whose early and late arrivals lie nearest, at [join $corners {, }] together, to"
puts $channel "# those of the register nearest the mean at each corner. Arrivals (ps) with the derates below:"
puts $channel "#"
puts $channel [format "#   %-9s %-6s %7s %15s %15s" clock corner mean "pin early/late" "nearest"]
puts $channel [join $table \n]
dict for {clock pin} $chosen {
  puts $channel "#   $clock: $pin"
}
puts $channel [join $text \n]
puts $channel ""
puts $channel "# routed block"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "write_sdc: [file tail $output] written, reference pins [join [dict values $chosen] {, }]"
