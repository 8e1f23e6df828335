# ECO on the routed database, second step: applies the changes that flow/eco.tcl planned. A
# threshold-voltage swap keeps every wire. New and resized cells are legalized with every
# other cell locked, the nets they touch are routed again, and flow/eco_route.tcl runs the
# detailed router in a session of its own until it converges.
file delete $::env(RESULTS_DIR)/6_final.odb
read_db $::env(RESULTS_DIR)/6_routed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  return $inst
}
proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_apply: no master $name"
  }
  return $master
}

# changes
set swaps {}
set resizes {}
set buffers {}
set repeats {}
set file [open $::env(RESULTS_DIR)/eco_changes.txt]
while {[gets $file line] >= 0} {
  switch -- [lindex $line 0] {
    swap {
      lappend swaps [lrange $line 1 end]
    }
    resize {
      lappend resizes [lrange $line 1 end]
    }
    buffer {
      lappend buffers [lrange $line 1 end]
    }
    repeat {
      lappend repeats [lrange $line 1 end]
    }
    default {
      error "eco_apply: line not understood: $line"
    }
  }
}
close $file

# swaps
foreach swap $swaps {
  lassign $swap name master_name
  set inst [eco_inst $name]
  set master [eco_master $master_name]
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco_apply: [$old getName] and $master_name of $name differ in size"
  }
  if {![$inst swapMaster $master]} {
    error "eco_apply: $name cannot take $master_name"
  }
}
puts "eco_apply: [llength $swaps] swaps applied"

if {[llength $resizes] == 0 && [llength $buffers] == 0 && [llength $repeats] == 0} {
  if {![design_is_routed]} {
    error "eco_apply: the design has unrouted nets after the swaps"
  }
  file delete $::env(RESULTS_DIR)/6_eco_placed.odb
  write_db $::env(RESULTS_DIR)/6_final.odb
  puts "eco_apply: design fully routed"
  exit
}

# The global router follows the edits from here on, and gives the new nets their guides.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set wired_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired_before $net
  }
}

# resizes and buffers
set changed {}
foreach resize $resizes {
  lassign $resize name master_name
  set inst [eco_inst $name]
  if {![$inst swapMaster [eco_master $master_name]]} {
    error "eco_apply: $name cannot take $master_name"
  }
  lappend changed $inst
}
foreach buffer $buffers {
  set pins [lassign $buffer name master_name x y net_name]
  set inst [odb::dbInst_create $block [eco_master $master_name] $name]
  set net [odb::dbNet_create $block $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco_apply: $name or $net_name exists already"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set input ""
  foreach pin $pins {
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
      set term [[eco_inst $inst_name] findITerm $term]
    } else {
      set term [$block findBTerm $pin]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "eco_apply: $pin of $name is not connected"
    }
    if {$input ne "" && [$term getNet] ne $input} {
      error "eco_apply: the loads of $name are on different nets"
    }
    set input [$term getNet]
    $term disconnect
    $term connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } else {
      $iterm connect $net
    }
  }
  lappend changed $inst
}
# Repeaters of an output: the first, next to the pin, drives the port's net, and the port's
# driver moves to the net of the last. Names are eco_port_<port>_<n>, counted from the pin.
foreach repeat $repeats {
  set places [lassign $repeat port master_name]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco_apply: no connected output $port"
  }
  set driven [$bterm getNet]
  set drivers {}
  foreach iterm [$driven getITerms] {
    if {![$iterm isOutputSignal]} {
      error "eco_apply: the net of $port has the load [[$iterm getInst] getName]"
    }
    lappend drivers $iterm
  }
  if {[llength $drivers] != 1 || [llength $places] == 0 || [llength $places] % 2} {
    error "eco_apply: the repeaters of $port are not understood"
  }
  set stem eco_port_[string trim [regsub -all {[^A-Za-z0-9]+} $port _] _]
  set index 0
  foreach {x y} $places {
    incr index
    set inst [odb::dbInst_create $block [eco_master $master_name] ${stem}_$index]
    set net [odb::dbNet_create $block ${stem}_${index}_net]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "eco_apply: ${stem}_$index or its net exists already"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } else {
        $iterm connect $driven
      }
    }
    set driven $net
    lappend changed $inst
  }
  set driver [lindex $drivers 0]
  $driver disconnect
  $driver connect $driven
}
global_connect

# Every other cell is locked for legalization, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -allow_congestion

# Nets to route again: those on the new and resized cells, those the global router cleared,
# and signal nets whose wires on M1 or M2 cross a new or resized cell, since their wires can
# block its pins.
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set reroute [$net getName] $net
    }
  }
}
set cleared 0
foreach net $wired_before {
  if {[$net getWire] eq "NULL" && ![dict exists $reroute [$net getName]]} {
    dict set reroute [$net getName] $net
    incr cleared
  }
}
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc eco_crossing {rect boxes reach} {
  lassign $rect x1 y1 x2 y2
  foreach box $boxes {
    lassign $box left bottom right top
    if {$left - $reach < $x2 && $x1 < $right + $reach && $bottom - $reach < $y2 && $y1 < $top + $reach} {
      return 1
    }
  }
  return 0
}
set beside 0
set reach [expr {20 * $dbu}]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $reroute [$net getName]]} {
    continue
  }
  set near 0
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set term_box [$term getBBox]
    if {[eco_crossing [list [$term_box xMin] [$term_box yMin] [$term_box xMax] [$term_box yMax]] $boxes $reach]} {
      set near 1
    }
  }
  if {!$near} {
    continue
  }
  $iterator begin $wire
  set crossing 0
  while {!$crossing && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} {
        continue
      }
      if {[eco_crossing [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $boxes 0]} {
        set crossing 1
      }
    }
  }
  if {$crossing} {
    dict set reroute [$net getName] $net
    incr beside
  }
}
# The detailed router splits wires at the edges of its worker boxes, on gcell lines. Where such
# a cut lies on the M2 shape of a pin of the same net (SDFHx1 D, SE and SI), a later search and
# repair pass finds the pin through the cut and stops with DRT-1231 when the worker box holds
# none of the pin's access points. Those nets are routed again from their guides.
set lines_x [dict create]
set lines_y [dict create]
set grid [$block getGCellGrid]
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
set cut 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $reroute [$net getName]] || [info exists ::env(ECO_KEEP_CUTS)]} {
    continue
  }
  set bars {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] left bottom
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        switch [$inst getOrient] {
          R0 { lappend bars [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]] }
          MX { lappend bars [list [expr {$left + $x1}] [expr {$bottom + $height - $y2}] [expr {$left + $x2}] [expr {$bottom + $height - $y1}]] }
          MY { lappend bars [list [expr {$left + $width - $x2}] [expr {$bottom + $y1}] [expr {$left + $width - $x1}] [expr {$bottom + $y2}]] }
          R180 { lappend bars [list [expr {$left + $width - $x2}] [expr {$bottom + $height - $y2}] [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}]] }
          default { error "eco_apply: [$inst getName] has orientation [$inst getOrient]" }
        }
      }
    }
  }
  if {![llength $bars]} {
    continue
  }
  set ends {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    if {[[odb::dbWirePath_layer_get $path] getName] eq "M2"} {
      set point [odb::dbWirePath_point_get $path]
      lappend ends [list [$point getX] [$point getY]]
    }
    while {[$iterator getNextShape $path_shape]} {
      if {[[odb::dbWirePathShape_layer_get $path_shape] getName] eq "M2"} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend ends [list [$point getX] [$point getY]]
      }
    }
  }
  foreach bar $bars {
    lassign $bar x1 y1 x2 y2
    foreach end $ends {
      lassign $end x y
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
        dict set reroute [$net getName] $net
      }
    }
  }
  if {[dict exists $reroute [$net getName]]} {
    incr cut
  }
}

dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    error "eco_apply: $name has no route guides"
  }
}
puts "eco_apply: [llength $changed] new or resized cells, [dict size $reroute] nets to route\
  ($cleared cleared by the global router, $beside crossing the cells, $cut cut on a pin)"

# Detailed route, each attempt in a session of its own. Should the router still stop on a pin
# without access point (DRT-1231), that pin's net loses its wires too and the route starts
# again. After a second stop, or one on a net without wires, every signal wire goes, the
# guides stay, and the whole design is routed again, which takes as long as the first route.
set named {}
set cleared_all 0
for {set attempt 1} {1} {incr attempt} {
  write_db $::env(RESULTS_DIR)/6_eco_placed.odb
  file delete $::env(RESULTS_DIR)/eco_route.txt
  flush stdout
  set code [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file dirname $::env(DESIGN_CONFIG)]/eco_route.tcl >@ stdout 2>@ stderr
  } message options]
  set pins {}
  if {[file exists $::env(RESULTS_DIR)/eco_route.txt]} {
    set file [open $::env(RESULTS_DIR)/eco_route.txt]
    set pins [split [string trim [read $file]] "\n"]
    close $file
  }
  if {$code == 0} {
    break
  }
  if {[llength $pins] == 0} {
    error "eco_apply: detailed route attempt $attempt failed ([dict get $options -errorcode])"
  }
  if {$cleared_all} {
    error "eco_apply: detailed route attempt $attempt stopped on pins without access points: [join $pins]"
  }
  set freed 0
  foreach pin $pins {
    set net NULL
    if {[regexp {^PIN/(.*)$} $pin -> port]} {
      set net [[$block findBTerm $port] getNet]
    } elseif {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
      set net [[[eco_inst $inst_name] findITerm $term] getNet]
    }
    if {$net eq "NULL"} {
      error "eco_apply: the router named $pin, which has no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    lappend named [$net getName]
  }
  if {$attempt == 1 && $freed > 0} {
    puts "eco_apply: attempt $attempt stopped at [join $pins], their nets routed again"
    continue
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      if {[llength [$net getGuides]] == 0} {
        error "eco_apply: [$net getName] has no route guides"
      }
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  set cleared_all 1
  puts "eco_apply: attempt $attempt stopped at [join $pins], every signal wire cleared ($count nets)"
}
file delete $::env(RESULTS_DIR)/6_eco_placed.odb
puts "eco_apply: routed in $attempt attempts, [llength $named] nets named by the router"
