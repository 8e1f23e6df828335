if {[info exists ::env(CHECK_DEF)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict {ok item message} {
  global failures
  if {$ok} {
    puts "PASS $item $message"
  } else {
    puts "FAIL $item $message"
    incr failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# utilization and outline
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - 46.0) <= 5.0}] utilization [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2; target 46%%)" \
  $utilization $cell_area $macro_area $core_area]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.4) <= 0.014}] outline [format "%.2f x %.2f um, aspect %.3f (target 1.4)" [um [$die dx]] [um [$die dy]] $aspect]

# macros: bank, orientation and position
set south_macros {}
verdict [expr {[llength $macros] == 8}] macros "[llength $macros] accumulator macros (expected 8)"
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    verdict 0 bank "$name has no bank index"
    continue
  }
  set box [$inst getBBox]
  set expected [expr {$bank % 2 ? "MY" : "R0"}]
  verdict [expr {[$inst getOrient] eq $expected}] orientation "$name [$inst getOrient] (expected $expected, pins toward lane $bank)"
  if {$bank < 4} {
    verdict [expr {[$box yMin] == [$core yMin]}] position "$name bottom at [um [$box yMin]] um, flush with the south core edge"
    lappend south_macros $inst
  } else {
    verdict [expr {[$box yMax] == [$core yMax]}] position "$name top at [um [$box yMax]] um, flush with the north core edge"
  }
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed "$name is [$inst getPlacementStatus]"
}
foreach edge {south north} {
  set left $core_right
  set right $core_left
  foreach inst $macros {
    set box [$inst getBBox]
    set on_south [expr {[$box yMin] == [$core yMin]}]
    if {($edge eq "south") == $on_south} {
      set left [expr {min($left, [um [$box xMin]])}]
      set right [expr {max($right, [um [$box xMax]])}]
    }
  }
  set offset [expr {($left + $right - $core_left - $core_right) / 2.0}]
  verdict [expr {abs($offset) <= 1.0}] position [format "%s macro row from %.2f to %.2f um, %.2f um off the middle of x" $edge $left $right $offset]
}

# keep-outs: a hard blockage and no row over each macro's halo, and once cells are
# legal (CHECK_LEGAL=1), no cell in it; macros abut or leave a 14 um channel
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[um [$box xMin]] - $halo_x}]
  set right [expr {[um [$box xMax]] + $halo_x}]
  set bottom [expr {max([um [$box yMin]] - $halo_y, $core_bottom)}]
  set top [expr {min([um [$box yMax]] + $halo_y, $core_top)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [um [$area xMin]] <= $left + 0.001 && [um [$area xMax]] >= $right - 0.001 \
        && [um [$area yMin]] <= $bottom + 0.001 && [um [$area yMax]] >= $top - 0.001} {
      set covered 1
    }
  }
  verdict $covered keepout "[$macro getName]: hard placement blockage over the $halo_x x $halo_y um halo"
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[um [$area xMax]] > $left + 0.001 && [um [$area xMin]] < $right - 0.001 && [um [$area yMax]] > $bottom + 0.001 && [um [$area yMin]] < $top - 0.001} {
      incr rows
    }
  }
  verdict [expr {$rows == 0}] keepout "[$macro getName]: $rows rows reach into the halo"
  if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[um [$cell xMax]] > $left + 0.001 && [um [$cell xMin]] < $right - 0.001 && [um [$cell yMax]] > $bottom + 0.001 && [um [$cell yMin]] < $top - 0.001} {
        incr intruders
      }
    }
    verdict [expr {$intruders == 0}] keepout "[$macro getName]: $intruders cells in the halo"
  }
  set nearest ""
  foreach other $macros {
    set far [$other getBBox]
    if {$other eq $macro || [$far yMin] != [$box yMin] || [$far xMin] < [$box xMax]} {
      continue
    }
    if {$nearest eq "" || [$far xMin] < [[$nearest getBBox] xMin]} {
      set nearest $other
    }
  }
  if {$nearest ne ""} {
    set gap [um [expr {[[$nearest getBBox] xMin] - [$box xMax]}]]
    verdict [expr {$gap == 0 || $gap >= 14.0 + 2 * $halo_x}] channel [format "%s to %s: %.2f um" [$macro getName] [$nearest getName] $gap]
  }
}
set short_rows 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14.0} {
    incr short_rows
  }
}
verdict [expr {$short_rows == 0}] rows "$short_rows rows shorter than 14 um"

# pin sides, layers and order
set pin_layers {west M4 east M4 south M5}
set south_clear 1
set misplaced 0
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed [$bterm getBPins]
  if {![llength $placed]} {
    verdict 0 side "$name has no pin"
    continue
  }
  set box [lindex [[lindex $placed 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {[string match s_axis_* $name]} {
    set expected west
  } elseif {[string match m_axis_* $name]} {
    set expected east
  } else {
    set expected south
  }
  if {$side ne $expected} {
    verdict 0 side "$name on the $side edge (expected $expected)"
    incr misplaced
  } elseif {$layer ne [dict get $pin_layers $side]} {
    verdict 0 layer "$name on $layer (expected [dict get $pin_layers $side])"
    incr misplaced
  }
  set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set pins $name [list $centre_x $centre_y]
  if {$side eq "south"} {
    foreach macro $south_macros {
      set macro_box [$macro getBBox]
      if {$centre_x > [um [$macro_box xMin]] - $halo_x && $centre_x < [um [$macro_box xMax]] + $halo_x} {
        verdict 0 south "$name at x = $centre_x um sits behind [$macro getName]"
        set south_clear 0
      }
    }
  }
}
verdict $south_clear south "south pins clear of the south macro row"
verdict [expr {$misplaced == 0}] side "$misplaced ports off their edge or layer"

# output bytes ordered south to north by lane, input halfwords by index
set previous -1.0
set ordered 1
for {set lane 0} {$lane < 8} {incr lane} {
  foreach element [list $lane [expr {$lane + 8}] [expr {$lane + 16}] [expr {$lane + 24}]] {
    set y [lindex [dict get $pins "m_axis_tdata\[[expr {8 * $element}]\]"] 1]
    if {$y <= $previous} {
      set ordered 0
    }
    set previous $y
  }
}
verdict $ordered order "m_axis_tdata bytes south to north by lane"
set previous -1.0
set ordered 1
for {set bit 0} {$bit < 256} {incr bit 16} {
  set y [lindex [dict get $pins "s_axis_tdata\[$bit\]"] 1]
  if {$y <= $previous} {
    set ordered 0
  }
  set previous $y
}
verdict $ordered order "s_axis_tdata halfwords south to north"

# routing layers
set top_layer [[$block getTech] findLayer M7]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] layers "flow routes signals up to $::env(MAX_ROUTING_LAYER) (expected M7)"
set high_wires 0
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] layers "$high_wires signal wire segments above M7"
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  verdict [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"}] supply "$supply pins on [lsort -unique $layers] (expected M9)"
}

# scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x\d+_ASAP7} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] scan "[llength $scan_flops] scan flip-flops, $plain_flops flip-flops without scan"

# Walks back from a scan output to its scan input through flops (SI), buffers and lockup
# latches (D), and returns the flops and latches in shift order, or fails with a text.
proc chain_walk {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set stages {}
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      error "chain $chain is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] eq "scan_in\[$chain\]"} {
          return [lreverse $stages]
        }
        error "chain $chain starts at [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "chain $chain has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[dict exists $seen $inst]} {
      error "chain $chain loops at [$inst getName]"
    }
    dict set seen $inst 1
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      lappend stages $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^DLL} $master]} {
      lappend stages $inst
      set net [[$inst findITerm D] getNet]
    } else {
      error "chain $chain passes through $master [$inst getName]"
    }
  }
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "unknown ($master [$driver getName])"
    }
  }
  return "unknown"
}

proc synchronizer_flop {name} {
  return [regexp {^u_(ring_)?reset_sync\.} $name]
}

proc first_stage {name} {
  return [regexp {_sync\.stage1(\\?\[\d+\\?\])?\$} $name]
}

# The instance that drives a scan flop's SI, looking through buffers.
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# spare cells: groups on the diamond lattice of 20 um reach, each complete, compact, near its
# lattice point, tied low by its own tie cell and held dont_touch but for its flip-flop; the
# delay cells beside each macro's pin edge; every placed cell within reach of a group
set spare_reach 20.0
set spare_reach_limit 24.0
set spare_spread_limit 8.0
set spare_shift_limit 8.0
set spare_roles {
  tie TIELO nand2_0 NAND2 nand2_1 NAND2 nor2_0 NOR2 nor2_1 NOR2 and2 AND2 or2 OR2
  inv_0 INV inv_1 INV ao21 AO21 buf BUF delay HB flop SDFH
}
set spare_groups [dict create]
set spare_edges [dict create]
set spare_kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g(\d+)_(\w+)$} $name -> group role]} {
    dict set spare_groups $group $role $inst
  } elseif {[regexp {^spare_m(\d+)_(tie|delay_\d+)$} $name -> edge role]} {
    dict set spare_edges $edge $role $inst
  } elseif {[string match spare_* $name]} {
    verdict 0 spares "$name does not follow the spare names"
    continue
  } else {
    continue
  }
  regexp {^([A-Z]+)} [[$inst getMaster] getName] -> kind
  dict incr spare_kinds $kind
}

# lattice points, clamped into the core
set step $spare_reach
set lattice {}
set column 0
for {set x $core_left} {$x - $step < $core_right} {set x [expr {$x + $step}]} {
  set first [expr {$core_bottom + $step / 2 + ($column % 2) * $step - 2 * $step}]
  for {set y $first} {$y <= $core_top + $step} {set y [expr {$y + 2 * $step}]} {
    if {$y >= $core_bottom - $step / 2 - 0.001} {
      lappend lattice [list [expr {min($x, $core_right)}] [expr {min(max($y, $core_bottom), $core_top)}]]
    }
  }
  incr column
}
verdict [expr {[dict size $spare_groups] == [llength $lattice]}] spares \
  "[dict size $spare_groups] spare groups (expected [llength $lattice] on the lattice)"

# spares that a metal ECO's mapping uses
set mapped [expr {[info exists ::env(CHECK_SPARE_MAP)] && $::env(CHECK_SPARE_MAP) ne ""}]
set spare_map [dict create spares {} pins {} moves {}]
if {$mapped} {
  source [file join [file dirname [info script]] spare_map.tcl]
  set spare_map [spare_map_read $::env(CHECK_SPARE_MAP) $block]
  set faults [concat [dict get $spare_map faults] [spare_map_check $spare_map $block]]
  foreach fault $faults {
    verdict 0 spares $fault
  }
  if {[llength $faults] == 0} {
    verdict 1 spares "[file tail $::env(CHECK_SPARE_MAP)]: spares [dict size [dict get $spare_map spares]],\
      pins [dict size [dict get $spare_map pins]], moves [dict size [dict get $spare_map moves]],\
      nets [dict size [dict get $spare_map nets]], all as mapped"
  }
}

proc spare_tied {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $net} {
      return 0
    }
  }
  return 1
}

proc spare_open {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getMTerm] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

# ring node: the median place of its cells
set ring_x {}
set ring_y {}
foreach inst [$block getInsts] {
  if {[string match u_ring_node.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend ring_x [um $x]
    lappend ring_y [um $y]
  }
}
set ring_x [lindex [lsort -real $ring_x] [expr {[llength $ring_x] / 2}]]
set ring_y [lindex [lsort -real $ring_y] [expr {[llength $ring_y] / 2}]]

set centres {}
set ring_spares {}
set unused_lattice $lattice
set spare_clocks [dict create]
dict for {group members} $spare_groups {
  set missing {}
  set xs {}
  set ys {}
  foreach {role kind} $spare_roles {
    if {![dict exists $members $role]} {
      lappend missing $role
      continue
    }
    set inst [dict get $members $role]
    if {![string match $kind* [[$inst getMaster] getName]]} {
      verdict 0 spares "spare_g${group}_$role is [[$inst getMaster] getName] (expected $kind)"
    }
    set box [$inst getBBox]
    lappend xs [um [$box xMin]] [um [$box xMax]]
    lappend ys [um [$box yMin]] [um [$box yMax]]
  }
  if {[llength $missing]} {
    verdict 0 spares "spare_g$group lacks [join $missing {, }]"
  }
  if {![llength $xs]} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread > $spare_spread_limit} {
    verdict 0 spares [format "spare_g%s spreads over %.1f um (limit %.1f): a cell was moved" $group $spread $spare_spread_limit]
  }
  set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  lappend centres [list $centre_x $centre_y]

  # nearest lattice point, each used once
  set best ""
  set index 0
  foreach point $unused_lattice {
    set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $index
    }
    incr index
  }
  if {$best ne ""} {
    set unused_lattice [lreplace $unused_lattice $chosen $chosen]
    if {$best > $spare_shift_limit} {
      verdict 0 spares [format "spare_g%s stands %.1f um from its lattice point (limit %.1f)" $group $best $spare_shift_limit]
    }
  }

  if {[dict exists $members tie]} {
    set low [[[dict get $members tie] findITerm L] getNet]
    dict for {role inst} $members {
      if {$role eq "flop"} {
        if {[$inst isDoNotTouch]} {
          verdict 0 spares "spare_g${group}_flop is dont_touch, which stops the tree builder"
        }
        if {![dict exists $spare_map pins [$inst getName]/D] && [[$inst findITerm D] getNet] ne $low} {
          verdict 0 spares "spare_g${group}_flop D is not tied low by its group"
        }
        set tree [clock_tree $inst]
        dict incr spare_clocks $tree
        if {$tree eq "ring_clk"} {
          lappend ring_spares [list $group $centre_x $centre_y]
        } elseif {$tree ne "clk"} {
          verdict 0 spares "spare_g${group}_flop is clocked from $tree"
        }
        continue
      }
      if {![$inst isDoNotTouch]} {
        verdict 0 spares "[$inst getName] is not dont_touch"
      }
      if {$role eq "tie"} {
        continue
      }
      if {$mapped} {
        foreach fault [spare_map_unlisted $inst $low $spare_map] {
          verdict 0 spares $fault
        }
      } elseif {![spare_tied $inst $low] || ![spare_open $inst]} {
        verdict 0 spares "[$inst getName] has an input off its tie net or a connected output"
      }
    }
  }
}
# The groups on ring_clk are the four nearest the ring node's median place, within 5 um, since
# legalization moves that median a little after the spares are made.
set distances [lsort -real [lmap centre $centres {expr {abs([lindex $centre 0] - $ring_x) + abs([lindex $centre 1] - $ring_y)}}]]
set fourth [expr {[llength $distances] >= 4 ? [lindex $distances 3] : 0.0}]
foreach entry $ring_spares {
  lassign $entry group x y
  set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
  if {$distance > $fourth + 5.0} {
    verdict 0 spares [format "spare_g%s is on ring_clk %.1f um from the ring node, and four groups lie within %.1f um" $group $distance $fourth]
  }
}
verdict [expr {[llength $ring_spares] == 4}] spares "[llength $ring_spares] spare flip-flops on ring_clk (expected 4, nearest the ring node)"

# With a mapping, every delay cell beside a macro is held like a group's gates.
if {$mapped} {
  dict for {edge_index members} $spare_edges {
    if {![dict exists $members tie]} {
      verdict 0 spares "spare_m$edge_index has no tie cell"
      continue
    }
    set low [[[dict get $members tie] findITerm L] getNet]
    dict for {role inst} $members {
      if {![$inst isDoNotTouch]} {
        verdict 0 spares "[$inst getName] is not dont_touch"
      }
      if {$role ne "tie"} {
        foreach fault [spare_map_unlisted $inst $low $spare_map] {
          verdict 0 spares $fault
        }
      }
    }
  }
}

# delay cells beside each macro's pin edge
foreach macro $macros {
  regexp {g_bank\\?\[(\d+)\\?\]} [$macro getName] -> bank
  set box [$macro getBBox]
  set edge [expr {$bank % 2 ? [um [$box xMax]] : [um [$box xMin]]}]
  set delays 0
  set used 0
  foreach edge_index [dict keys $spare_edges] {
    dict for {role inst} [dict get $spare_edges $edge_index] {
      set cell [$inst getBBox]
      set gap [expr {$bank % 2 ? [um [$cell xMin]] - $edge : $edge - [um [$cell xMax]]}]
      if {[string match delay_* $role] && $gap >= $halo_x - 0.001 && $gap <= $halo_x + 3.0
          && [um [$cell yMin]] >= [um [$box yMin]] && [um [$cell yMax]] <= [um [$box yMax]]} {
        if {[dict exists $spare_map spares [$inst getName]]} {
          incr used
        } elseif {[$inst isDoNotTouch] && [spare_tied $inst [[[dict get $spare_edges $edge_index tie] findITerm L] getNet]]} {
          incr delays
        }
      }
    }
  }
  if {$mapped} {
    verdict [expr {$delays + $used >= 4}] spares "[$macro getName]: $delays tied dont_touch and $used mapped delay cells beside its pin edge (expected 4)"
  } else {
    verdict [expr {$delays >= 4}] spares "[$macro getName]: $delays tied dont_touch delay cells beside its pin edge (expected 4)"
  }
}

# reach of every placed cell
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [regexp {^(TAP|FILLER|DECAP)} [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne "" && $nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
verdict [expr {[llength $centres] > 0 && $farthest <= $spare_reach_limit}] spares \
  [format "farthest placed cell %.1f um from a spare group (%s; limit %.1f)" $farthest $farthest_name $spare_reach_limit]
set counts {}
foreach kind [lsort [dict keys $spare_kinds]] {
  lappend counts "$kind [dict get $spare_kinds $kind]"
}
set summary "spares: [dict size $spare_groups] groups, [dict size $spare_edges] macro edges, [join $counts {, }]; flip-flops [join [lmap {tree count} $spare_clocks {list $tree $count}] {, }]"
if {$mapped} {
  append summary "; [dict size [dict get $spare_map spares]] used by [file tail $::env(CHECK_SPARE_MAP)]"
}
puts $summary

switch $::env(CHECK_CHAINS) {
  absent {
    set stitched 0
    foreach inst $scan_flops {
      if {[scan_source $inst] ne $inst} {
        incr stitched
      }
    }
    verdict [expr {$stitched == 0}] chains "not stitched yet: $stitched of [llength $scan_flops] scan inputs come from another flop or a port"
  }
  required {
    set lengths {}
    set on_chain [dict create]
    for {set chain 0} {$chain < 12} {incr chain} {
      if {[catch {chain_walk $chain} stages]} {
        verdict 0 chains $stages
        lappend lengths 0
        continue
      }
      set flops 0
      set changes 0
      set previous ""
      set latch ""
      foreach inst $stages {
        set name [$inst getName]
        set tree [clock_tree $inst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
          if {$previous eq "" || $tree ne [lindex $previous 1]} {
            verdict 0 lockup "$name on chain $chain is not clocked from the tree of the stage before it"
          } elseif {[first_stage [[lindex $previous 0] getName]]} {
            verdict 0 lockup "$name on chain $chain follows the synchronizer first stage [[lindex $previous 0] getName]"
          }
          set latch $inst
          continue
        }
        incr flops
        if {[dict exists $on_chain $name]} {
          verdict 0 chains "$name is on chain [dict get $on_chain $name] and on chain $chain"
        }
        dict set on_chain $name $chain
        if {[synchronizer_flop $name]} {
          verdict 0 synchronizer "$name is on chain $chain"
        }
        if {$previous ne "" && $tree ne [lindex $previous 1]} {
          incr changes
          if {$latch eq ""} {
            verdict 0 lockup "chain $chain passes from [lindex $previous 1] to $tree at $name without a lockup latch"
          }
        }
        set latch ""
        set previous [list $inst $tree]
      }
      # A chain may leave the clk tree for a ring_clk segment and come back, and must start
      # and end on clk, since the scan ports are budgeted on clk.
      verdict [expr {$changes <= 2}] trees "chain $chain changes clock tree $changes times"
      set ends {}
      foreach inst $stages {
        if {![string match DLL* [[$inst getMaster] getName]]} {
          lappend ends [clock_tree $inst]
        }
      }
      verdict [expr {[llength $ends] > 0 && [lindex $ends 0] eq "clk" && [lindex $ends end] eq "clk"}] ends \
        "chain $chain starts on [lindex $ends 0] and ends on [lindex $ends end]"
      if {$previous ne "" && [first_stage [[lindex $previous 0] getName]]} {
        verdict 0 ending "chain $chain ends on the synchronizer first stage [[lindex $previous 0] getName]"
      }
      lappend lengths $flops
    }
    set expected 0
    set missing {}
    foreach inst $scan_flops {
      if {![synchronizer_flop [$inst getName]]} {
        incr expected
        if {![dict exists $on_chain [$inst getName]]} {
          lappend missing [$inst getName]
        }
      }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict [expr {[llength $missing] == 0}] chains "[expr {$expected - [llength $missing]}] of $expected scan flip-flops on the 12 chains, synchronizers aside[expr {[llength $missing] ? ", first missing [lindex $missing 0]" : ""}]"
    verdict [expr {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest}] balance "chain lengths $lengths (within 5%)"
  }
  default {
    utl::error FLW 931 "CHECK_CHAINS must be absent or required, not $::env(CHECK_CHAINS)"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
