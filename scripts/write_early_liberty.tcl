# Writes the early Liberty view of a corner: a copy of the late view with the early clock-to-output
# tables and pin capacitances that flow/views.tcl measured.
# tclsh scripts/write_early_liberty.tcl LATE_LIBERTY EARLY_TSV OUTPUT
lassign $argv late measured output
set stem [file rootname [file tail $late]]

# early arrivals and transitions by port, load and edge, and pin capacitances
set arcs {}
set capacitances {}
set channel [open $measured]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    arc {
      lassign $fields - port load edge arrival transition
      dict set arcs $port [expr {double($load)}] $edge [list $arrival $transition]
    }
    capacitance {
      lassign $fields - port value
      dict set capacitances $port $value
    }
    default {
      error "write_early_liberty: unparsed line in $measured: $line"
    }
  }
}
close $channel

proc early {port load edge which} {
  global arcs measured
  set key [expr {double($load)}]
  if {![dict exists $arcs $port $key $edge]} {
    error "write_early_liberty: $measured has no $edge arc of $port at $load fF"
  }
  return [lindex [dict get $arcs $port $key $edge] [expr {$which eq "delay" ? 0 : 1}]]
}

set channel [open $late]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Only the clocked output arcs and the pin capacitances change. The setup and hold values of the
# inputs and the clock tree paths are those of the late view. A top looks an output's tables up
# at its own load plus the pin's capacitance, so each index of the early tables is the load
# measured at that index of the late table plus the pin's early capacitance.
set written [list "/* written by scripts/write_early_liberty.tcl from $stem.lib and the min analysis of flow/views.tcl */"]
set pin ""
set direction ""
set timing_type ""
set table ""
set replaced 0
set changed {}
foreach line $lines {
  set text [string trim $line]
  if {[regexp {^library \((\S+)\) \{$} $text -> name]} {
    if {$name ne $stem} {
      error "write_early_liberty: $late holds library $name"
    }
    set line "library (${name}_early) \{"
  } elseif {[regexp {^bus\(} $text]} {
    set pin ""
  } elseif {[regexp {^pin\("([^"]+)"\) \{$} $text -> pin]} {
    set direction ""
  } elseif {$pin ne "" && [regexp {^direction : (\w+);$} $text -> direction]} {
  } elseif {$pin ne "" && [regexp {^(\s*capacitance : )(\S+);$} $line -> head value]} {
    # the supply pins carry no capacitance and are not measured
    if {[dict exists $capacitances $pin]} {
      set line "$head[dict get $capacitances $pin];"
      dict set changed $pin 1
    } elseif {$value != 0.0} {
      error "write_early_liberty: $measured has no capacitance of $pin"
    }
  } elseif {$text eq "timing() \{"} {
    set timing_type ""
  } elseif {[regexp {^timing_type : (\w+);$} $text -> timing_type]} {
    if {$direction eq "output" && $timing_type ne "rising_edge"} {
      error "write_early_liberty: $pin of $late has a $timing_type arc"
    }
  } elseif {[regexp {^(cell_rise|cell_fall|rise_transition|fall_transition)\(} $text -> table]} {
  } elseif {[regexp {^(\s*index_1\(")([^"]*)("\);)$} $line -> head axis tail]} {
    set loads [split [string map {" " ""} $axis] ,]
    if {$direction eq "output" && $timing_type eq "rising_edge"} {
      set indices {}
      foreach load $loads {
        lappend indices [format %.5f [expr {$load + [dict get $capacitances $pin]}]]
      }
      set line "$head[join $indices {,  }]$tail"
    }
  } elseif {$direction eq "output" && $timing_type eq "rising_edge" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
    set edge [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]
    set which [expr {[string match cell_* $table] ? "delay" : "transition"}]
    set values {}
    foreach load $loads {
      lappend values [format %.5f [early $pin $load $edge $which]]
    }
    set line "$head[join $values ,]$tail"
    incr replaced
    dict set changed $pin 1
  }
  lappend written $line
}

# every measured port must have found its pin
foreach port [concat [dict keys $arcs] [dict keys $capacitances]] {
  if {![dict exists $changed $port]} {
    error "write_early_liberty: $port of $measured is not a pin of $late"
  }
}
if {$replaced != 4 * [dict size $arcs]} {
  error "write_early_liberty: $replaced tables replaced for [dict size $arcs] outputs"
}

set channel [open $output w]
puts $channel [join $written \n]
close $channel
puts "write_early_liberty: [file tail $output], [dict size $arcs] outputs and [dict size $capacitances] pins"
