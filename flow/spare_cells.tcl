set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Groups stand on a diamond lattice of Manhattan reach 20 um: columns 20 um apart from the
# core's west edge to its east edge, groups 40 um apart in a column, every other column
# shifted by 20 um. A lattice point off the rows (on a macro or its halo) moves to the
# nearest row spot where the whole group fits.
set reach 20.0
set group_roles {
  tie TIELOx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  delay HB4xp67_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
}
set macro_delays 4
set ring_groups 4

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "no master $name for the spare cells"
  }
  return $master
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# placement rows, as {x_min x_max y site_width orient}; the flow sources this file inside a
# procedure, so the list is global for row_spot
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box xMin] [$box xMax] [$box yMin] [[$row getSite] getWidth] [$row getOrient]]
}
set rows $::spare_rows
if {![llength $rows]} {
  utl::error FLW 962 "no placement rows"
}

# nearest row spot for a group of width w centred near x y, in dbu
proc row_spot {x y width} {
  set best ""
  foreach row $::spare_rows {
    lassign $row left right row_y site orient
    if {$right - $left < $width} {
      continue
    }
    set spot_x [expr {min(max($x - $width / 2, $left), $right - $width)}]
    set spot_x [expr {$left + (($spot_x - $left) / $site) * $site}]
    set cost [expr {abs($spot_x + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $spot_x $row_y $orient]
    }
  }
  return [lrange $best 1 end]
}

# tie net of a group or macro edge, with its tie cell
proc spare_tie {prefix x y orient} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [spare_master TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $net
  $tie setOrient $orient
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return [list $tie $net]
}

proc spare_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

# ring node: the median place of its cells after global placement
set ring_x {}
set ring_y {}
foreach inst [$block getInsts] {
  if {[string match u_ring_node.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend ring_x $x
    lappend ring_y $y
  }
}
if {![llength $ring_x]} {
  utl::error FLW 963 "no cell of u_ring_node to place the ring_clk spares over"
}
set ring_x [lindex [lsort -integer $ring_x] [expr {[llength $ring_x] / 2}]]
set ring_y [lindex [lsort -integer $ring_y] [expr {[llength $ring_y] / 2}]]

# lattice points, clamped into the core
set core [$block getCoreArea]
set step [expr {round($reach * $dbu)}]
set points {}
set column 0
for {set x [$core xMin]} {$x - $step < [$core xMax]} {incr x $step} {
  set first [expr {[$core yMin] + $step / 2 + ($column % 2) * $step - 2 * $step}]
  for {set y $first} {$y <= [$core yMax] + $step} {incr y [expr {2 * $step}]} {
    if {$y < [$core yMin] - $step / 2} {
      continue
    }
    lappend points [list [expr {min($x, [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
  }
  incr column
}

set group_width 0
foreach {role name} $group_roles {
  incr group_width [[spare_master $name] getWidth]
}

# groups nearest the ring node take their flop from ring_clk
set by_distance {}
set index 0
foreach point $points {
  lassign $point x y
  lappend by_distance [list [expr {abs($x - $ring_x) + abs($y - $ring_y)}] $index]
  incr index
}
set ring_members [lmap entry [lrange [lsort -integer -index 0 $by_distance] 0 $ring_groups-1] {lindex $entry 1}]

set clock_nets [dict create]
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 964 "no net on port $port for the spare flip-flops"
  }
  dict set clock_nets $port [$bterm getNet]
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 965 "no net scan_en for the spare flip-flops"
}

set plan [open $::env(RESULTS_DIR)/spare_plan.txt w]
set created 0
set index 0
foreach point $points {
  lassign $point x y
  lassign [row_spot $x $y $group_width] spot_x spot_y orient
  set prefix spare_g$index
  set clock [expr {$index in $ring_members ? "ring_clk" : "clk"}]
  lassign [spare_tie $prefix $spot_x $spot_y $orient] tie low
  set cursor [expr {$spot_x + [[$tie getMaster] getWidth]}]
  incr created
  foreach {role name} [lrange $group_roles 2 end] {
    set inst [odb::dbInst_create $block [spare_master $name] ${prefix}_$role]
    $inst setOrient $orient
    $inst setLocation $cursor $spot_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    incr created
    if {$role ne "flop"} {
      spare_inputs $inst $low
      continue
    }

    # SI takes the flop's own QN until the chains are stitched, as after the scan swap
    set output [odb::dbNet_create $block ${prefix}_flop_qn]
    [$inst findITerm D] connect $low
    [$inst findITerm SI] connect $output
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect [dict get $clock_nets $clock]
    [$inst findITerm QN] connect $output
  }
  puts $plan [format "group %s %.3f %.3f %s lattice %.3f %.3f" $prefix [um [expr {$spot_x + $group_width / 2}]] \
    [um [expr {$spot_y + [[$tie getMaster] getHeight] / 2}]] $clock [um $x] [um $y]]
  incr index
}
set group_count $index

# Delay cells stand in a column beside each macro's pin edge, for hold on the macro's inputs.
# The halo has no rows, so the nearest row spot lies just outside it.
set delay_master [spare_master HB4xp67_ASAP7_75t_R]
set tie_master [spare_master TIELOx1_ASAP7_75t_R]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm wdata_in\[0\]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set width [expr {[$delay_master getWidth] + [$tie_master getWidth]}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $width / 2}]
    set side west
  } else {
    set x [expr {[$box xMax] + $width / 2}]
    set side east
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set prefix spare_m$macro_index
  lassign [row_spot $x $y $width] spot_x spot_y orient
  lassign [spare_tie $prefix $spot_x $spot_y $orient] tie low
  incr created
  for {set count 0} {$count < $macro_delays} {incr count} {
    set row_y [expr {$y + ($count - $macro_delays / 2) * [$delay_master getHeight]}]
    lassign [row_spot $x $row_y $width] spot_x spot_y orient
    set delay [odb::dbInst_create $block $delay_master ${prefix}_delay_$count]
    $delay setOrient $orient
    $delay setLocation [expr {$spot_x + [$tie_master getWidth]}] $spot_y
    $delay setPlacementStatus PLACED
    spare_inputs $delay $low
    incr created
  }
  puts $plan [format "macro %s %.3f %.3f %s %s" $prefix [um [expr {$spot_x + $width / 2}]] [um $y] $side [$inst getName]]
  incr macro_index
}
close $plan

# Supplies are connected before dont_touch is set, since global_connect skips a dont_touch
# instance and would leave it unpowered. Every spare but the flip-flops is held from here on.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# reach: every row site within the lattice's reach of a group, sampled every 2 um
set farthest 0.0
set groups {}
foreach line [split [string trim [exec cat $::env(RESULTS_DIR)/spare_plan.txt]] \n] {
  if {[lindex $line 0] eq "group"} {
    lappend groups [list [lindex $line 2] [lindex $line 3]]
  }
}
foreach row $rows {
  lassign $row left right row_y
  for {set x $left} {$x <= $right} {incr x [expr {2 * $dbu}]} {
    set nearest ""
    foreach group $groups {
      set distance [expr {abs([um $x] - [lindex $group 0]) + abs([um $row_y] - [lindex $group 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [format "%.1f %.1f" [um $x] [um $row_y]]
    }
  }
}
global_connect
puts [format "spare cells: %d groups (%d on ring_clk), %d macro edges, %d cells, farthest row site %.1f um from a group (at %s)" \
  $group_count $ring_groups $macro_index $created $farthest $farthest_at]
