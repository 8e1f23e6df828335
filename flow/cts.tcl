set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffers of the ungated register tree, from the clock net of the macros
set root [$block findNet [lindex $::macro_clock_pins 0 2]]
set tree {}
set nets [list $root]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    lappend tree $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# leaf buffers: those that drive register clock pins
set leaves {}
foreach inst $tree {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
}
set leaves [lsort -unique $leaves]
if {![llength $leaves]} {
  utl::error FLW 932 "no leaf buffer of the register tree was found below [$root getName]"
}

# Each macro gets a buffer beside its clock pins, in parallel with the nearest leaf
# buffer, so that it is clocked with the registers around it.
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  dict lappend macros $name $pin
}
dict for {name pins} $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [expr {round(3.0 * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set input_net ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, %.1f um away" $name [$input_net getName] [$nearest getName] [expr {$best / double($dbu)}]]
}
global_connect

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree before repair
set report $::env(REPORTS_DIR)/4_cts_clock.txt
set channel [open $report w]
puts $channel "clock tree, slow and fast corners, placement parasitics"
foreach corner {slow fast} {
  puts $channel [format "mean clk arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $channel
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report

# setup, then hold with margin at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set channel [open $report a]
puts $channel "\nafter repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
exec cat $report
