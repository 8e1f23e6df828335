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
# early and late, lies nearest the mean of all registers. An input or output budget with -max
# counts from the reference pin's late arrival, and one with -min from its early arrival. Two
# registers with the same midpoint can differ by a few ps in early and late arrival, and the
# register nearest the mean is not the same at every corner, so each clock gets two reference
# pins: for -max the register whose late arrival lies nearest, at every corner together, to the
# late arrival of each corner's nearest register, and for -min the one whose early arrival does.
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
  foreach side {min max} index {0 1} {
    set best ""
    foreach pin $complete {
      set off 0.0
      foreach corner $corners {
        set value [lindex [dict get $pins $pin $corner] $index]
        set target [lindex [dict get $nearest $corner] $index]
        set off [expr {max($off, abs($value - $target))}]
      }
      if {$best eq "" || $off < $best_off} {
        set best $pin
        set best_off $off
      }
    }
    dict set chosen $clock $side $best
  }
  foreach corner $corners {
    set early [lindex [dict get $pins [dict get $chosen $clock min] $corner] 0]
    set late [lindex [dict get $pins [dict get $chosen $clock max] $corner] 1]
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
# A budget counted from the mean arrival names the clock's -max or -min reference pin, and
# carries -add_delay, since the -max and -min budgets of a port may count from different pins and
# each would otherwise remove the other.
proc record {frame command args} {
  global recorded chosen
  if {[dict get $frame type] ne "source"} {
    error "write_sdc: $command is not called from the mode's file"
  }
  set words [lmap word [list $command {*}$args] { sdc_word $word }]
  set at [lsearch -regexp $words {^\[at_mean_arrival \S+\]$}]
  if {$at >= 0} {
    regexp {^\[at_mean_arrival (\S+)\]$} [lindex $words $at] -> clock
    set sides {}
    foreach side {-max -min} {
      if {[lsearch -exact $words $side] >= 0} {
        lappend sides $side
      }
    }
    if {$command ni {set_input_delay set_output_delay} || [llength $sides] != 1 || [lsearch -exact $words -add_delay] >= 0} {
      error "write_sdc: $command counts from the mean arrival of $clock without one of -max and -min"
    }
    set side [string range [lindex $sides 0] 1 end]
    set words [lreplace $words $at $at "\[get_pins {[dict get $chosen $clock $side]}\]"]
    set value [lsearch -exact $words -$side]
    set words [linsert $words [expr {$value + 2}] -add_delay]
  }
  dict lappend recorded [dict get $frame line] [join $words]
}
proc reference {clock} {
  global chosen
  if {![dict exists $chosen $clock]} {
    error "write_sdc: no register arrival of $clock"
  }
  return [list -clock $clock -reference_pin "\[at_mean_arrival $clock\]"]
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
puts $channel "# Port budgets count from the mean clock arrival at the block's registers: a -max budget from"
puts $channel "# the late arrival of its -reference_pin, a -min budget from the early arrival of its own. The"
puts $channel "# -max pin is the register whose late arrival lies nearest, at [join $corners {, }] together, to"
puts $channel "# that of the register nearest the mean at each corner, and the -min pin the one whose early"
puts $channel "# arrival does. Arrivals (ps) with the derates below:"
puts $channel "#"
puts $channel [format "#   %-9s %-6s %7s %7s %7s %15s" clock corner mean "-min" "-max" "nearest"]
puts $channel [join $table \n]
dict for {clock sides} $chosen {
  puts $channel "#   $clock -max: [dict get $sides max]"
  puts $channel "#   $clock -min: [dict get $sides min]"
}
puts $channel [join $text \n]
puts $channel ""
puts $channel "# routed block"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "write_sdc: [file tail $output] written, reference pins [join [lmap {clock sides} $chosen {list $clock [dict get $sides max] [dict get $sides min]}] {, }]"
