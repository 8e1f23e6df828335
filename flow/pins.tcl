# macros first, so that the south pins keep clear of them
source $::env(MACRO_PLACEMENT_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Places names in order along one edge, spread evenly from start to end on the layer's tracks.
proc place_edge {names edge layer start end} {
  set block [ord::get_db_block]
  set die_right [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set pitch 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr {floor(($end - $start) / $count / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    utl::error FLW 911 "$count pins do not fit on the $edge edge between $start and $end"
  }
  set position [expr {round(($start + ($end - $start - $step * ($count - 1)) / 2.0 - $offset) / $pitch) * $pitch + $offset}]
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer -location [list $die_right $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# west: input stream, halfword 0 southmost with its keep pair beside it
set west {}
for {set halfword 0} {$halfword < 16} {incr halfword} {
  if {$halfword == 8} {
    for {set bit 0} {$bit < 6} {incr bit} {
      lappend west "s_axis_tuser\[$bit\]"
    }
    lappend west s_axis_tlast s_axis_tvalid s_axis_tready
  }
  for {set bit [expr {16 * $halfword}]} {$bit < 16 * $halfword + 16} {incr bit} {
    lappend west "s_axis_tdata\[$bit\]"
  }
  lappend west "s_axis_tkeep\[[expr {2 * $halfword}]\]" "s_axis_tkeep\[[expr {2 * $halfword + 1}]\]"
}
place_edge $west west M4 $core_bottom $core_top

# Lane i rounds elements i, i+8, i+16 and i+24, and lanes 0 to 3 sit on the south
# macros, so the output bytes go south to north in lane order with the four elements of a
# lane together. The scale and handshake sit between lanes 3 and 4, where the magnitude
# tree ends.
set east {}
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} {
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend east "m_axis_tuser\[$bit\]"
    }
    lappend east m_axis_tlast m_axis_tvalid m_axis_tready
  }
  foreach element [list $lane [expr {$lane + 8}] [expr {$lane + 16}] [expr {$lane + 24}]] {
    for {set bit [expr {8 * $element}]} {$bit < 8 * $element + 8} {incr bit} {
      lappend east "m_axis_tdata\[$bit\]"
    }
  }
}
place_edge $east east M4 $core_bottom $core_top

# south: scan, ring and clock pins west of the south macro row, the clock nearest the centre
set south {}
for {set chain 0} {$chain < 12} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south scan_en ring_in_valid
for {set bit 0} {$bit < 32} {incr bit} {
  lappend south "ring_in_data\[$bit\]"
}
lappend south ring_out_valid
for {set bit 0} {$bit < 32} {incr bit} {
  lappend south "ring_out_data\[$bit\]"
}
lappend south ring_rst_n ring_clk rst_n clk

set macro_west $die_right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set macro_west [expr {min($macro_west, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
place_edge $south south M5 [expr {$core_left + 10}] [expr {$macro_west - 6}]

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 912 "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}
