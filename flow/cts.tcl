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

# register arrivals at SS, and the target for the macros: their mean
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Each macro gets a buffer of its own beside its clock pins, driven from a nearby buffer of
# the ungated tree that brings its clock close to the registers' mean arrival. The extra
# stage is taken as 20 ps, and each micron of distance costs as much as 1 ps of error.
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  dict lappend macros $name $pin
}
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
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

  set chosen ""
  set best 0
  foreach candidate $tree {
    set output [get_pins -of_objects [get_cells [$candidate getName]] -filter "direction == output"]
    set arrival [get_property $output arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    lassign [$candidate getLocation] candidate_x candidate_y
    set distance [expr {(abs($candidate_x - $x) + abs($candidate_y - $pin_y)) / double($dbu)}]
    set error [expr {abs($arrival + 20 - $target) + $distance}]
    if {$chosen eq "" || $error < $best} {
      set chosen $candidate
      set best $error
      set chosen_arrival $arrival
      set chosen_distance $distance
    }
  }
  set source_net ""
  foreach iterm [$chosen getITerms] {
    if {[$iterm isOutputSignal]} {
      set source_net [$iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s from %s (%.0f ps, %.0f um away), register mean %.0f ps" \
    $name [$source_net getName] $chosen_arrival $chosen_distance $target]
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
