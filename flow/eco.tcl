# ECO on the routed database, first of three steps: plans threshold-voltage swaps, then the
# buffers and larger drivers that swaps cannot replace, in a timing session, and writes them to
# eco_changes.txt. flow/eco_apply.tcl applies them to the routed database and routes what they
# touched, and flow/eco_final.tcl writes the final netlist, parasitics and timing.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_routed.odb
set block [ord::get_db_block]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Parasitics come from the last sign-off run where one exists, else from the flow's own extraction.
foreach {corner extracted} {slow SS fast FF} {
  set spef $::env(RESULTS_DIR)/6_routed.spef
  if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/$extracted.spef]} {
    set spef $::env(ECO_SPEF_DIR)/$extracted.spef
  }
  puts "eco: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}

# The flow's constraints are read afresh on the routed tree, so that the port budgets count
# from the mean clock arrival of the routed database, as sign-off's do. The copy written
# after the clock tree keeps the reference pin chosen then: on run 5 it named
# u_realign.stage_word[43] where sign-off took u_requant.measure_window[127], and sign-off
# read FF hold 0.6 ps short at m_axis_tready after an ECO that met it in the flow.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_slacks {label} {
  foreach corner {slow fast} {
    puts "eco: $label, $corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
}
eco_slacks "before"

# cells before the round, with their masters
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A swap reports its nets to the global router, and without an open incremental route the
# router's callback stops the session (signal 11). The route is never closed, since closing
# it takes the wires off every net of a swapped cell; this session writes no database.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Slew: the driver of a net with a load pin above 90% of the 320 ps limit (the Liberty
# default_max_transition, sign-off's limit) at either corner is swapped to the next faster
# flavour (RVT to LVT, LVT to SLVT). On run 5 sign-off read 326 ps at FF on 22 pins of two
# nets of about 90 loads, each driven by an LVT buffer.
proc eco_faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set faster [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $faster] ne "NULL" && [llength [get_lib_cells -quiet */$faster]]} {
        return $faster
      }
      return ""
    }
  }
  return ""
}
set slew_limit 320.0
set slew_swaps 0
set slew_left 0
set slew_cells [dict create]
foreach net [get_nets *] {
  set driver ""
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst <= 0.9 * $slew_limit} {
    continue
  }
  set name [get_full_name $net]
  set master ""
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
  }
  if {$master eq "" || [regexp {^(SDF|DFF|DLL|ICG)} $master] || [eco_faster $master] eq ""} {
    puts "eco: $name reaches [format %.1f $worst] ps, and its driver has no faster flavour"
    incr slew_left
    continue
  }
  replace_cell [get_full_name $cell] [eco_faster $master]
  dict set slew_cells [get_full_name $cell] 1
  puts "eco: $name reaches [format %.1f $worst] ps, [get_full_name $cell] becomes [eco_faster $master]"
  incr slew_swaps
}
puts "eco: $slew_swaps swaps to faster drivers for slew, $slew_left nets left"

# Setup: swaps to faster cells along the failing paths.
repair_timing -setup -setup_margin 3 -sequence vt_swap -verbose

# Hold: a cell on the failing path whose output keeps at least 20 ps of setup slack, and whose
# output slew stays below 75% of the limit, is swapped to the next slower flavour (SLVT to
# LVT, LVT to RVT), one cell a path a round.
proc eco_slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set slower [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $slower] ne "NULL" && [llength [get_lib_cells -quiet */$slower]]} {
        return $slower
      }
      return ""
    }
  }
  return ""
}
# On run 4's swapped database sign-off read FF hold 1.1 ps short at s_axis_tdata[250], where
# the flow's worst FF hold was -0.3 ps, so the swaps aim at 3 ps. The ECO route trial raises
# the margin so that buffers are planned; it is never lowered.
set hold_margin 3.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  if {$::env(ECO_HOLD_MARGIN) < $hold_margin} {
    error "eco: ECO_HOLD_MARGIN $::env(ECO_HOLD_MARGIN) is below $hold_margin ps"
  }
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_keep 20.0
set hold_swaps 0
for {set round 0} {$round < 100} {incr round} {
  # Path ends do not outlive a netlist change, so the paths are read out as pin names first.
  set paths {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 \
    -endpoint_path_count 1 -sort_by_slack] {
    set names {}
    foreach point [get_property $end points] {
      lappend names [get_full_name [get_property $point pin]]
    }
    lappend paths $names
  }
  set swapped_now 0
  foreach names $paths {
    set endpoint [get_pins -quiet [lindex $names end]]
    if {$endpoint eq "" || [get_property $endpoint slack_min] >= $hold_margin} {
      continue
    }
    set best ""
    set best_slack $setup_keep
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|DLL|ICG)} $master] || [eco_slower $master] eq ""} {
        continue
      }
      # a driver made faster for slew stays, and no output near the slew limit slows down
      set slew [get_property $pin slew_max]
      if {[dict exists $slew_cells [get_full_name $cell]] || ($slew ne "" && $slew > 0.75 * $slew_limit)} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup > $best_slack} {
        set best [get_full_name $cell]
        set best_slack $setup
      }
    }
    if {$best ne ""} {
      replace_cell $best [eco_slower [get_property [get_cells $best] ref_name]]
      incr hold_swaps
      incr swapped_now
    }
  }
  if {$swapped_now == 0} {
    break
  }
}
puts "eco: $hold_swaps swaps to slower cells for hold"

# a master without its threshold-voltage suffix
proc eco_stem {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}

# swaps, one line each: instance and new master
set changes [open $::env(RESULTS_DIR)/eco_changes.txt w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "eco: $name was added by a swap step"
  }
  if {[dict get $before $name] ne $master} {
    if {[eco_stem [dict get $before $name]] ne [eco_stem $master]} {
      error "eco: $name went from [dict get $before $name] to $master, which is no threshold-voltage swap"
    }
    puts $changes [list swap $name $master]
    incr swaps
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: the number of cells changed in the swap steps"
}
flush $changes
puts "eco: $swaps swaps planned"
eco_slacks "swapped"

# The flow's constraints take the hold budgets of the scan and stream inputs early, for repair
# before routing. New cells are judged on the routed tree against sign-off's budgets, so that
# no buffer goes in for those allowances alone. The ports follow the flow-only part of the
# constraints.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tkeep[*]
  s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]

# Names are written as the database spells them, with escaped brackets, and each line is a
# Tcl list so that they read back unchanged. Locations are in microns.
proc eco_db_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [get_full_name $pin]
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc eco_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc eco_insert {changes master pins location name} {
  insert_buffer -buffer_cell $master -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_net
  set names {}
  foreach pin $pins {
    lappend names [eco_db_pin $pin]
  }
  puts $changes [list buffer $name $master {*}[lmap value $location {format %.3f $value}] ${name}_net {*}$names]
}

# Hold: an endpoint still short of the margin gets a BUFx2_ASAP7_75t_R, the slowest buffer
# allowed, in front of it, up to three in a row. It must have 40 ps of setup slack to spare
# beyond setup_keep, about one such buffer at SS.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers 0
set hold_left 0
set ends {}
foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
  -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [get_full_name [get_property [lindex [get_property $end points] end] pin]]
}
foreach name $ends {
  set pin [get_pins -quiet $name]
  for {set count 0} {$pin ne "" && $count < 3} {incr count} {
    if {[get_property $pin slack_min] >= $hold_margin || [get_property $pin slack_max] < $setup_keep + 40} {
      break
    }
    eco_insert $changes $hold_buffer $pin [eco_location $pin] eco_hold_[incr hold_buffers]
  }
  set slack [expr {$pin eq "" ? "" : [get_property $pin slack_min]}]
  if {$slack eq "" || $slack < $hold_margin} {
    puts "eco: hold at $name stays below the margin ([expr {$slack eq "" ? "a port" : [format %.1f $slack]}])"
    incr hold_left
  } elseif {[get_property $pin slack_max] < $setup_keep} {
    error "eco: the hold buffers at $name leave [format %.1f [get_property $pin slack_max]] ps of setup"
  }
}
puts "eco: $hold_buffers hold buffers, $hold_left endpoints left"

# a larger drive of the same cell and flavour, barred sizes left out
proc eco_larger {master} {
  if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_(R|L|SL))$} $master -> stem drive strong suffix]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)f?$suffix\$" $name -> other]
          && $other > $drive && ($best eq "" || $other < $best_drive)
          && [llength [get_lib_cells -quiet */$name]]} {
        set best $name
        set best_drive $other
      }
    }
  }
  return $best
}

# Slew: a net still above 95% of the limit is split or its driver resized, since either costs
# a route. A driver whose own output is slow goes to a larger drive. Otherwise the wire is to
# blame: its loads above 75% of the limit move behind BUFx4f buffers of the driver's flavour, at
# most 24 loads each, placed at the middle of their loads along the longer side.
set slew_splits 0
set slew_resizes 0
foreach net [get_nets *] {
  set driver ""
  set far {}
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } elseif {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
      if {$slew > 0.75 * $slew_limit} {
        lappend far [list $pin {*}[eco_location $pin]]
      }
    }
  }
  if {$worst <= 0.95 * $slew_limit} {
    continue
  }
  set name [get_full_name $net]
  if {$driver eq ""} {
    puts "eco: $name reaches [format %.1f $worst] ps from a port"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[get_property $driver slew_max] > 0.75 * $slew_limit} {
    set larger [eco_larger $master]
    if {$larger eq "" || [regexp {^(SDF|DFF|DLL|ICG)} $master]} {
      puts "eco: $name reaches [format %.1f $worst] ps, and $master has no larger drive"
      continue
    }
    replace_cell $cell $larger
    puts $changes [list resize [[sta::sta_to_db_inst $cell] getName] $larger]
    puts "eco: $name reaches [format %.1f $worst] ps, [get_full_name $cell] becomes $larger"
    incr slew_resizes
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master flavour]} {
    puts "eco: $name reaches [format %.1f $worst] ps from $master, which has no buffer of its flavour"
    continue
  }
  set xs [lmap entry $far {lindex $entry 1}]
  set ys [lmap entry $far {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set far [lsort -real -index $axis $far]
  set groups [expr {([llength $far] + 23) / 24}]
  set size [expr {([llength $far] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $far]} {incr first $size} {
    set group [lrange $far $first [expr {$first + $size - 1}]]
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    set location [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    eco_insert $changes BUFx4f$flavour [lmap entry $group {lindex $entry 0}] $location eco_slew_[incr slew_splits]
  }
  puts "eco: $name reaches [format %.1f $worst] ps, [llength $far] loads split off from [get_full_name $cell]"
}

# Ports: an output whose driver stands more than 50 um (along x and y) from its pin gets a
# chain of BUFx4f_ASAP7_75t_L repeaters, evenly spaced on the line between them, so that no
# wire of the port's path spans more than 50 um. The scan chains' last hop to the scan_out pins
# had none: on release 3.1's layout scan_out[10] ran 259 um from its driver and reached its pin
# with 505 ps of slew at SS, 168 ps after the driver, and its Liberty view, which leaves out the
# port net's resistance, came out 44.7 ps faster than sign-off at TT. Each line names the port,
# the master and the places from the pin outwards; flow/eco_apply.tcl builds the chain.
set port_span 50.0
set port_buffer BUFx4f_ASAP7_75t_L
set port_buffers 0
set port_chains 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1} {
    error "eco: output $name has [llength $drivers] drivers"
  }
  set box [[[lindex $drivers 0] getInst] getBBox]
  set from [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set box [$bterm getBBox]
  set to [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set span [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  if {$span <= $port_span} {
    continue
  }
  if {$loads > 0 || [llength [$net getBTerms]] != 1} {
    error "eco: output $name spans [format %.1f $span] um, and its net has other loads"
  }
  set count [expr {int(ceil($span / $port_span)) - 1}]
  set places {}
  for {set index 1} {$index <= $count} {incr index} {
    foreach axis {0 1} {
      lappend places [format %.3f [expr {[lindex $to $axis] + ([lindex $from $axis] - [lindex $to $axis]) * $index / ($count + 1.0)}]]
    }
  }
  puts $changes [list repeat $name $port_buffer {*}$places]
  puts "eco: $name spans [format %.1f $span] um from [[[lindex $drivers 0] getInst] getName], $count repeaters"
  incr port_buffers $count
  incr port_chains
}
close $changes
puts "eco: $slew_splits slew buffers, $slew_resizes drivers resized, $port_buffers port repeaters on $port_chains outputs"
eco_slacks "planned"
foreach corner {slow fast} {
  report_check_types -max_slew -violators -scenes $corner -digits 1
}
