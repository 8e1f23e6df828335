# sta scripts/worst_paths.tcl, with WORST_CORNER, WORST_SIDE (max or min), WORST_LIBRARIES,
# WORST_NETLIST, WORST_SPEF, WORST_SDC (the plain func SDC of the views), WORST_WORK and WORST_SIGNOFF
# (sign-off's sta.tsv of the func mode at that corner). Finds sign-off's worst endpoint of each kind of path in
# its table and reports that path in full, timed here on the same netlist and parasitics.
set corner $::env(WORST_CORNER)
set side $::env(WORST_SIDE)
set check [expr {$side eq "max" ? "setup" : "hold"}]

# sign-off's least slack of each kind
set worst {}
set channel [open $::env(WORST_SIGNOFF)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side || [lindex $fields 2] ni [list $check "output $check"]} {
    continue
  }
  lassign $fields - - - - slack end start
  if {[string match {*u_regfile/*} $end] || [string match {*u_regfile/*} $start]} {
    set kind macro
  } elseif {![string match */* $start]} {
    set kind input
  } elseif {![string match */* $end]} {
    set kind output
  } else {
    set kind register
  }
  if {$side eq "min"} {
    set kind any
  }
  if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slack $start $end]
  }
}
close $channel
if {![dict size $worst]} {
  puts "worst paths: FAIL no $check slacks in $::env(WORST_SIGNOFF)"
  exit 1
}

foreach library $::env(WORST_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(WORST_NETLIST)
link_design are_slice

# The port budgets count from the register that sign-off took as nearest the mean arrival at this
# corner, in place of the one that the plain SDC names for all three corners.
set nearest {}
set channel [open $::env(WORST_SIGNOFF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^nearest\t([^,]+),(.*)$} $line -> clock pin]} {
    dict set nearest $clock $pin
  }
}
close $channel
set channel [open $::env(WORST_SDC)]
set text [read $channel]
close $channel
dict for {clock pin} $nearest {
  set text [regsub -all "(-clock $clock -reference_pin \\\[get_pins \\{)\[^\\}\]*" $text "\\1$pin"]
}
set sdc [file join $::env(WORST_WORK) worst_paths_$corner.sdc]
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $sdc
read_spef $::env(WORST_SPEF)

proc object {name} {
  if {[string match */* $name]} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

set failed 0
foreach kind {register input output macro any} {
  if {![dict exists $worst $kind]} {
    continue
  }
  lassign [dict get $worst $kind] slack start end
  puts [format "worst paths: %s %s %s %.1f ps from %s to %s" $corner $check $kind [expr {$slack * 1000}] $start $end]
  set paths [find_timing_paths -from [object $start] -to [object $end] -path_delay $side]
  if {![llength $paths]} {
    puts "worst paths: FAIL no path here from $start to $end"
    incr failed
    continue
  }
  # the kit's Liberty gives times in ps, sign-off's table ns
  set here [get_property [lindex $paths 0] slack]
  if {abs($here - $slack * 1000) > 0.1} {
    puts [format "worst paths: FAIL %.1f ps here, %.1f ps at sign-off" $here [expr {$slack * 1000}]]
    incr failed
  }
  report_checks -from [object $start] -to [object $end] -path_delay $side -fields {fanout} -digits 1
}
# The tree builder puts the clock gates and macro buffers on a tree of their own and brings the
# ungated registers' tree to its latency with a chain of delay buffers from each clock port.
foreach clock {clk ring_clk} {
  set pin [lindex [get_pins -of_objects [get_nets $clock] -filter "direction == input"] 0]
  set chain {}
  foreach load [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    if {[string match delaybuf_* [get_full_name [get_cells -of_objects $load]]]} {
      set pin $load
    }
  }
  set first $pin
  while {[string match delaybuf_* [set cell [get_full_name [get_cells -of_objects $pin]]]]} {
    lappend chain $cell
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set pin [lindex $loads 0]
  }
  if {![llength $chain]} {
    puts "worst paths: $clock has no delay chain at its port"
    continue
  }
  set start [get_property $first arrival_max_rise]
  set end [get_property $pin arrival_max_rise]
  puts [format "worst paths: %s %s delay chain of %d buffers to %s, %.1f ps late rise (%.1f to %.1f)" $corner $clock \
    [llength $chain] [get_full_name $pin] [expr {$end - $start}] $start $end]
}

# every path through a net that a metal-only ECO created
if {[info exists ::env(WORST_THROUGH)] && $::env(WORST_THROUGH) ne ""} {
  set channel [open $::env(WORST_THROUGH)]
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne "net" || [lindex $fields 2] ne "new"} {
      continue
    }
    set name [lindex $fields 1]
    set paths [find_timing_paths -through [get_nets $name] -path_delay $side]
    if {![llength $paths]} {
      puts "worst paths: FAIL no path through $name"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    puts [format "worst paths: %s %s through %s %.1f ps from %s to %s" $corner $check $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}

if {$failed} {
  exit 1
}
puts "worst paths: $corner $check done"
