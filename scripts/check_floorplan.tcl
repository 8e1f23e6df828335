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
  verdict [expr {[$inst getOrient] eq $expected}] orientation "$name [$inst getOrient] (expected $expected, pins toward lanes [expr {2 * $bank}] and [expr {2 * $bank + 1}])"
  if {$bank < 4} {
    verdict [expr {[$box yMin] == [$core yMin]}] position "$name bottom at [um [$box yMin]] um, flush with the south core edge"
    lappend south_macros $inst
  } else {
    verdict [expr {[$box yMax] == [$core yMax]}] position "$name top at [um [$box yMax]] um, flush with the north core edge"
  }
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed "$name is [$inst getPlacementStatus]"
}

# keep-outs: no cell within the halo of a macro, macros abut or leave a 14 um channel
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[um [$box xMin]] - $halo_x}]
  set right [expr {[um [$box xMax]] + $halo_x}]
  set bottom [expr {[um [$box yMin]] - $halo_y}]
  set top [expr {[um [$box yMax]] + $halo_y}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[um [$cell xMax]] > $left && [um [$cell xMin]] < $right && [um [$cell yMax]] > $bottom && [um [$cell yMin]] < $top} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] keepout "[$macro getName]: $intruders cells within the $halo_x x $halo_y um halo"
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
for {set lane 0} {$lane < 16} {incr lane} {
  foreach element [list $lane [expr {$lane + 16}]] {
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
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      incr high_wires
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
# latches, and returns the number of flops on the chain, or an error text.
proc chain_length {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  while {1} {
    if {$net eq "NULL"} {
      return "chain $chain is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] eq "scan_in\[$chain\]"} {
          return $flops
        }
        return "chain $chain starts at [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "chain $chain has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^DLL} $master]} {
      set net [[$inst findITerm D] getNet]
    } else {
      return "chain $chain passes through $master [$inst getName]"
    }
    if {$flops > [llength $::scan_flops_all]} {
      return "chain $chain loops"
    }
  }
}

set ::scan_flops_all $scan_flops
switch $::env(CHECK_CHAINS) {
  absent {
    set stitched 0
    foreach inst $scan_flops {
      if {[[$inst findITerm SI] getNet] ne [[$inst findITerm QN] getNet]} {
        incr stitched
      }
    }
    verdict [expr {$stitched == 0}] chains "not stitched yet: $stitched of [llength $scan_flops] scan inputs are off their own QN"
  }
  required {
    set lengths {}
    for {set chain 0} {$chain < 12} {incr chain} {
      set length [chain_length $chain]
      if {![string is integer $length]} {
        verdict 0 chains $length
        set length 0
      }
      lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set total [tcl::mathop::+ {*}$lengths]
    verdict [expr {$total == [llength $scan_flops]}] chains "$total of [llength $scan_flops] scan flip-flops on the 12 chains"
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
