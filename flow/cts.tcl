set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gated branches
# The tree builder hangs the clock gates on a tree of their own, as if they were macros, and
# evens the branches out with whole delay buffers from its own estimate. In run 5 the means
# of the branches lay 65 ps apart at SS, and the ungated registers came 21 ps after the gated
# ones. Each branch root (a gate, the root buffer of the ungated registers or a macro's
# buffer) is brought toward the mean of all registers a step at a time: a late one takes its
# clock from ahead of the trunk buffer that drives it, an early one gets a buffer in front.
# Trunk buffers left without a load are removed.
proc clock_role {inst} {
  set master [[$inst getMaster] getName]
  if {[string match clkload* [$inst getName]]} {
    return dummy
  }
  if {[regexp {^ICG} $master] || [string match clkbuf_regs_* [$inst getName]]
      || [string match *_clock_buffer [$inst getName]]} {
    return root
  }
  if {[regexp {^BUF} $master]} {
    return buffer
  }
  if {[regexp {^(SDF|DFF|DLL|DHL)} $master] || [[$inst getMaster] isBlock]} {
    return register
  }
  return other
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# trunk buffers and branch roots below a clock port; a macro's buffer may hang on the tree
# of the ungated registers
proc clock_trunk {net} {
  set buffers {}
  set roots {}
  set nets [list [list $net 1]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net trunk
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [clock_output $inst]
      switch [clock_role $inst] {
        buffer {
          if {$output ne "NULL"} {
            if {$trunk} {
              lappend buffers $inst
            }
            lappend nets [list $output $trunk]
          }
        }
        root {
          if {$trunk || [string match *_clock_buffer [$inst getName]]} {
            lappend roots $iterm
          }
          if {[string match clkbuf_regs_* [$inst getName]] && $output ne "NULL"} {
            lappend nets [list $output 0]
          }
        }
      }
    }
  }
  return [list $buffers $roots]
}

# register clock pins below a branch root, nested gates included
proc clock_registers {inst} {
  set found {}
  set nets [list [clock_output $inst]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *_clock_buffer [$inst getName]]} {
        continue
      }
      switch [clock_role $inst] {
        buffer - root {
          lappend nets [clock_output $inst]
        }
        register {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

proc real_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_role [$iterm getInst]] ne "dummy"} {
      incr count
    }
  }
  return $count
}

# Stream port registers' branches aim at the arrival that the top was balanced to, the rest at
# the registers' mean.
proc branch_target {iterm mean} {
  if {[dict exists $::port_roots [[$iterm getInst] getName]]} {
    return $::port_clock_target
  }
  return $mean
}

proc balance_branches {port_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  lassign [clock_trunk $port_net] buffers roots
  if {[llength $roots] < 2} {
    return
  }

  # registers of each branch, every nth when there are many
  set registers [dict create]
  foreach iterm $roots {
    set pins [clock_registers [$iterm getInst]]
    set step [expr {max(1, [llength $pins] / 32)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      lappend sample [lindex $pins $index]
    }
    dict set registers [$iterm getName] $sample
  }
  estimate_parasitics -placement
  set weights 0
  set sum 0.0
  foreach iterm $roots {
    set pins [clock_registers [$iterm getInst]]
    foreach pin [dict get $registers [$iterm getName]] {
      set sum [expr {$sum + [clock_arrival $pin] * [llength $pins]}]
    }
    incr weights [expr {[llength [dict get $registers [$iterm getName]]] * [llength $pins]}]
  }
  if {!$weights} {
    return
  }
  set target [expr {$sum / $weights}]

  set added 0
  foreach round {1 2 3 4 5 6} {
    if {$round > 1} {
      estimate_parasitics -placement
    }
    lassign [clock_trunk $port_net] buffers roots
    set steps {}
    foreach inst $buffers {
      if {[string match clock_balance_* [$inst getName]]} {
        lappend steps [expr {[clock_arrival [$inst findITerm Y]] - [clock_arrival [$inst findITerm A]]}]
      }
    }
    set delay 15.0
    if {[llength $steps]} {
      set delay [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }

    # errors of every branch before any change, largest first
    set worst 0.0
    set off 0
    set errors {}
    foreach iterm $roots {
      set pins [dict get $registers [$iterm getName]]
      set driver [[$iterm getNet] getFirstOutput]
      if {![llength $pins] || $driver eq "NULL"} {
        continue
      }
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
      }
      set error [expr {$sum / [llength $pins] - [branch_target $iterm $target]}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) > 10.0} {
        incr off
      }
      set step ""
      set input [[$driver getInst] findITerm A]
      if {[clock_role [$driver getInst]] eq "buffer" && $input ne "NULL"} {
        set step [expr {[clock_arrival $driver] - [clock_arrival $input]}]
      }
      lappend errors [list [expr {abs($error)}] $error $iterm $step]
    }

    set changed 0
    set touched [dict create]
    foreach entry [lsort -real -decreasing -index 0 $errors] {
      lassign $entry size error iterm step
      set net [$iterm getNet]
      set driver_inst [[$net getFirstOutput] getInst]

      # Roots on one net change its load for each other, so two of them change in a round.
      if {[dict exists $touched [$net getName]] && [dict get $touched [$net getName]] >= 2} {
        continue
      }

      # late: take the clock from ahead of the trunk buffer that drives the root
      if {$error > 5.0 && $step ne "" && abs($error - $step) < $error - 2.0} {
        set input_net [[$driver_inst findITerm A] getNet]
        if {[real_loads $input_net] < 12} {
          dict incr touched [$net getName]
          dict incr touched [$input_net getName]
          $iterm disconnect
          $iterm connect $input_net
          incr changed
        }
      }

      # early: one more buffer right ahead of the root
      if {$error < -5.0 && abs($error + $delay) < -$error - 2.0} {
        dict incr touched [$net getName]
        set name "clock_balance_[$port_net getName]_[incr added]"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        lassign [[$iterm getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr changed
      }
    }
    puts [format "cts: %s balance round %d, %d branches, %d more than 10 ps off %.1f ps, worst %.1f ps, %d changed" \
      [$port_net getName] $round [llength $roots] $off $target $worst $changed]
    if {!$changed} {
      break
    }

    # trunk buffers left without a load
    set removed 1
    while {$removed} {
      set removed 0
      foreach inst [lindex [clock_trunk $port_net] 0] {
        set output [clock_output $inst]
        if {[real_loads $output]} {
          continue
        }
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            odb::dbInst_destroy [$load getInst]
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
}


# Leaf buffers beside their registers
# In run 7 the tree builder placed the BUFx12 leaf buffer of ring_clk net
# clknet_3_2_0_ring_clk_regs at (83.0, 15.7) um beside the ring_clk trunk, 47 um from its 10
# registers, and sign-off read 69.8 ps of clock-pin slew at TT there against its 60 ps. The
# builder placed it there with and without the branch balancing. A buffer whose loads are all
# registers and whose centre lies more than 15 um from theirs is moved onto the
# register nearest that centre (a legal spot outside the macros; the detailed placement after
# repair shifts it to a free site), so that the long wire lies on its input, driven by the
# trunk buffer above it.
set leaf_limit_um 15.0
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_count 0
set leaf_moved 0
set leaf_worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [clock_role [$driver getInst]] ne "buffer"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set role [clock_role [$iterm getInst]]
    if {$role eq "dummy"} {
      continue
    }
    if {$role ne "register"} {
      set loads {}
      break
    }
    lappend loads [$iterm getInst]
  }
  if {![llength $loads]} {
    continue
  }
  incr leaf_count
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [inst_centre $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  set buffer [$driver getInst]
  lassign [inst_centre $buffer] buffer_x buffer_y
  set distance [expr {(abs($buffer_x - $centre_x) + abs($buffer_y - $centre_y)) / double($dbu)}]
  set leaf_worst [expr {max($leaf_worst, $distance)}]
  if {$distance <= $leaf_limit_um} {
    continue
  }
  set nearest ""
  set best 0.0
  foreach load $loads {
    lassign [inst_centre $load] x y
    set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $gap < $best} {
      set nearest $load
      set best $gap
    }
  }
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr leaf_moved
  puts [format "cts: leaf %s of %s, %d registers, %.1f um from their centre, moved onto %s" \
    [$buffer getName] [$net getName] [llength $loads] $distance [$nearest getName]]
}
puts [format "cts: %d leaf buffers, %d moved, farthest %.1f um from its registers' centre" \
  $leaf_count $leaf_moved $leaf_worst]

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
    if {![string match clock_balance_* [$inst getName]]} {
      lappend tree $inst
    }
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
# stage measured 39 to 42 ps in runs 9 and 12, so it is taken as 40 ps, and each micron of
# distance costs as much as 1 ps of error. A late branch can only move ahead of a trunk
# buffer, which a net with many loads forbids, while an early one takes a buffer, so being
# late counts twice. With 20 ps and no such weight, three macros of run 12 came out 51 to 58
# ps after the registers' mean.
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
    set late [expr {$arrival + 40 - $target}]
    set error [expr {($late > 0 ? 2 : 1) * abs($late) + $distance}]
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

# Stream port registers: the first register behind each s_axis and m_axis input and the last
# one ahead of each output, through buffers and inverters. Their branches aim at 256.5 ps, the
# mean arrival of these registers at this point of run 9, whose routed tree signed off at 235.1
# ps at SS and set the top's clock balance. Run 12's tree put them at 267.6 ps.
set ::port_clock_target 256.5
proc through_buffers {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(s|m)_axis_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {[through_buffers $inst]} {
          lappend nets [clock_output $inst]
        } elseif {[clock_role $inst] eq "register" && [[$iterm getMTerm] getName] eq "D"} {
          lappend port_registers $inst
        }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[through_buffers $inst]} {
          lappend nets [[$inst findITerm A] getNet]
        } elseif {[clock_role $inst] eq "register"} {
          lappend port_registers $inst
        }
      }
    }
  }
}
set ::port_roots [dict create]
foreach inst [lsort -unique $port_registers] {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[clock_role $driver] eq "root"} {
      dict incr ::port_roots [$driver getName]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "cts: [llength [lsort -unique $port_registers]] stream port registers under [join [dict keys $::port_roots] {, }], aimed at $::port_clock_target ps"

# branches, the macros' own buffers among them
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_net [$block findNet [get_full_name $source]]
    if {$port_net ne "NULL"} {
      balance_branches $port_net
    }
  }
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
# one corner at a time, since with both the minimum comes from FF and the maximum from SS
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
}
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
