set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 12
set main_tree clk

# clock tree of a clock pin, through clock gates and buffers
proc scan_clock_root {net} {
  set start $net
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 941 "clock net [$start getName] passes through $master [$driver getName]"
    }
  }
  utl::error FLW 942 "clock net [$start getName] reaches no port"
}

# Orders points {inst x y ...} along vertical bands, up the first, down the next, so that
# a region is entered at its south-west corner and left at its south-east corner.
proc scan_serpentine {points} {
  if {[llength $points] < 2} {
    return $points
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $left, 0.1)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, 0.1)}]

  # A band of width sqrt(3 A / n) gives the shortest expected hop at uniform density.
  set band [expr {sqrt(3.0 * $width * $height / [llength $points])}]
  set bands [expr {max(2, 2 * int(round($width / $band / 2.0)))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set index [expr {min($bands - 1, int(($x - $left) / $width * $bands))}]
    set along [expr {$index % 2 ? $height - ($y - $bottom) : $y - $bottom}]
    lappend keyed [list [expr {$index * 2.0 * $height + $along}] $point]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

proc scan_first_stage {name} {
  return [regexp {_sync\.stage1(\\?\[\d+\\?\])?\$} $name]
}

# scan flip-flops and their clock trees
set flops {}
set held {}
set roots [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  if {$edge eq "L"} {
    utl::error FLW 943 "[$inst getName] is clocked on the falling edge, which the chains do not handle"
  }
  if {[regexp {^u_(ring_)?reset_sync\.} [$inst getName]]} {
    lappend held $inst
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock]} {
    dict set roots $clock [scan_clock_root $clock]
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [dict get $roots $clock]]
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 944 "only $total scan flip-flops to stitch"
}

# chain lengths differ by one at most
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# Flops of the other trees fill chains of their own, so that each chain changes tree
# once at most. The last of them is topped up with main-tree flops nearest its median.
set domains [dict create]
foreach flop $flops {
  dict lappend domains [lindex $flop 3] $flop
}
if {![dict exists $domains $main_tree]} {
  utl::error FLW 945 "no scan flip-flop is clocked from $main_tree"
}
set free [dict get $domains $main_tree]
set chains {}
foreach tree [lsort [dict keys $domains]] {
  if {$tree eq $main_tree} {
    continue
  }
  set ordered [scan_serpentine [dict get $domains $tree]]
  while {[llength $ordered] > 0} {
    set size [lindex $sizes 0]
    set sizes [lrange $sizes 1 end]
    set part [lrange $ordered 0 $size-1]
    set ordered [lrange $ordered $size end]
    set missing [expr {$size - [llength $part]}]
    if {$missing > 0} {
      set xs [lsort -real [lmap point $part {lindex $point 1}]]
      set ys [lsort -real [lmap point $part {lindex $point 2}]]
      set centre_x [lindex $xs [expr {[llength $xs] / 2}]]
      set centre_y [lindex $ys [expr {[llength $ys] / 2}]]
      set keyed {}
      foreach point $free {
        lappend keyed [list [expr {hypot([lindex $point 1] - $centre_x, [lindex $point 2] - $centre_y)}] $point]
      }
      set keyed [lsort -real -index 0 $keyed]
      set nearest [lmap entry [lrange $keyed 0 $missing-1] {lindex $entry 1}]
      set free [lmap entry [lrange $keyed $missing end] {lindex $entry 1}]
      set part [concat $part [scan_serpentine $nearest]]
    }
    lappend chains $part
  }
}
if {[llength $sizes] == 0 && [llength $free] > 0} {
  utl::error FLW 946 "the flops of the other clock trees fill every chain"
}

# the rest in strips of x
set free [lsort -real -index 1 $free]
foreach size $sizes {
  lappend chains [scan_serpentine [lrange $free 0 $size-1]]
  set free [lrange $free $size end]
}

# chain numbers follow x, like the scan pins
set keyed {}
foreach chain $chains {
  set sum 0.0
  foreach point $chain {
    set sum [expr {$sum + [lindex $point 1]}]
  }
  lappend keyed [list [expr {$sum / [llength $chain]}] $chain]
}
set chains [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]

# No chain may end on a synchronizer's first stage, nor hand it to a lockup latch, since
# that stage must feed only its second stage. Such a stage trades places with the flop before it.
set fixed {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    set point [lindex $chain $position]
    set before [lindex $chain $position-1]
    set leaves [expr {$position == $last || [lindex $chain $position+1 3] ne [lindex $point 3]}]
    if {$leaves && [scan_first_stage [[lindex $point 0] getName]]} {
      if {[lindex $before 3] ne [lindex $point 3] || [scan_first_stage [[lindex $before 0] getName]]} {
        utl::error FLW 947 "[[lindex $point 0] getName] cannot move off the end of its chain segment"
      }
      lset chain $position $before
      lset chain $position-1 $point
    }
  }
  lappend fixed $chain
}
set chains $fixed

# stitch: SI from the stage before, a lockup latch on the leaving stage's clock where
# the tree changes, and a buffer in place of the tie cell on scan_out
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report {}
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set points [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 948 "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }
  set pin [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
  set from [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
  set wire 0.0
  set lockups 0
  set previous ""
  set lines {}
  set stage 0
  foreach point $points {
    lassign $point inst x y tree
    if {$previous ne "" && [lindex $previous 3] ne $tree} {
      if {$lockups > 0} {
        utl::error FLW 949 "chain $chain changes clock tree more than once"
      }
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $latch_master $name]
      set output [odb::dbNet_create $block "${name}_output"]
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      [$latch findITerm Q] connect $output
      $latch setLocation {*}[[lindex $previous 0] getLocation]
      $latch setPlacementStatus PLACED
      lappend lines "$chain $stage lockup [lindex $previous 3] $name"
      set source $output
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    set wire [expr {$wire + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    set from [list $x $y]
    lappend lines "$chain $stage flop $tree [$inst getName]"
    set previous $point
    incr stage
  }

  set target [$scan_out getNet]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $target
  }
  foreach iterm [$target getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set loads 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $target
  $buffer setLocation {*}[[lindex $previous 0] getLocation]
  $buffer setPlacementStatus PLACED
  set pin [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  set wire [expr {$wire + abs(([$pin xMin] + [$pin xMax]) / 2.0 / $dbu - [lindex $from 0]) \
    + abs(([$pin yMin] + [$pin yMax]) / 2.0 / $dbu - [lindex $from 1])}]

  # Every stage inverts, so at parity 1 scan_out shows the complement of the bit shifted in.
  set parity [expr {$stage % 2}]
  puts $file "chain $chain flops $stage lockups $lockups parity $parity"
  puts $file [join $lines "\n"]
  lappend report [format "scan chain %2d: %4d flops, %d lockup latch, parity %d, %.0f um between stages" \
    $chain $stage $lockups $parity $wire]
}
close $file

# Synchronizer flops stay off the chains and take their own D on SI, so that they keep
# synchronizing while scan_en is high.
foreach inst $held {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm D] getNet]
}

global_connect
puts [join $report "\n"]
puts "scan stitch: $total flip-flops on $chain_count chains, [llength $held] synchronizer flip-flops left off"
