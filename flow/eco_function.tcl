# Functional ECO on release 1.0's routed database: adds the gates that flow/eco_patch.py proved
# (eco_function.txt), places them in free sites beside their pins with every other cell locked,
# routes the nets they touch with the nets that flow/eco_apply.tcl would route beside new cells,
# and leaves 6_final.odb filled and routed through flow/eco_route.tcl.
file delete $::env(RESULTS_DIR)/6_final.odb
read_db $::env(RESULTS_DIR)/6_routed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_iterm {pin} {
  if {![regexp {^(.*)/([^/]+)$} $pin -> name term]} {
    error "eco_function: $pin names no instance pin"
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_function: no instance $name"
  }
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_function: $pin is not connected"
  }
  return $iterm
}

# gates
set gates {}
set file [open $::env(RESULTS_DIR)/eco_function.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[lindex $line 0] ne "gate" || [llength $line] != 4} {
    error "eco_function: line not understood: $line"
  }
  lappend gates [lrange $line 1 end]
}
close $file
if {[llength $gates] == 0} {
  error "eco_function: eco_function.txt holds no gate"
}
# The global router follows the edits from here on, and gives the new nets their guides.
source $::env(FASTROUTE_TCL)
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
set wired_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired_before $net
  }
}

# Each gate takes the net now on the register's pin at A and the source pin's net at B, and
# drives the register's pin from a new net. It starts at the centre of the pins it joins.
set changed {}
foreach gate $gates {
  lassign $gate master_name load source
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_function: no master $master_name"
  }
  set load_term [eco_iterm $load]
  set source_term [eco_iterm $source]
  set register [regsub {\$.*$} [[$load_term getInst] getName] ""]
  set name "eco_[lindex [split $register .] end]"
  set old_net [$load_term getNet]
  set source_net [$source_term getNet]
  set pins [list $load_term $source_term]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_d]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco_function: $name or ${name}_d exists already"
  }
  $load_term disconnect
  $load_term connect $net
  [$inst findITerm A] connect $old_net
  [$inst findITerm B] connect $source_net
  [$inst findITerm Y] connect $net
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $inst setPlacementStatus PLACED
  puts "eco_function: added $name ($master_name): A [$old_net getName], B [$source_net getName], Y ${name}_d to $load"
  lappend changed $inst
}
global_connect

# Every other cell is locked for legalization, so that only the new cells move.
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
foreach inst $changed {
  lassign [$inst getLocation] x y
  puts "eco_function: [$inst getName] placed at [format {%.3f %.3f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] [$inst getOrient]"
}

global_route -end_incremental -allow_congestion

# Nets to route again, by class, as flow/eco_apply.tcl chooses them for its new cells: the
# changed nets on the new cells, those the global router cleared, signal nets whose M1 or M2
# wires cross a new cell, and nets whose router cut lies on a same-net pin's M2 shape.
set reroute [dict create]
set classes [dict create changed {} cleared {} crossing {} cut {}]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $reroute [$net getName]]} {
      dict set reroute [$net getName] $net
      dict lappend classes changed [$net getName]
    }
  }
}
foreach net $wired_before {
  if {[$net getWire] eq "NULL" && ![dict exists $reroute [$net getName]]} {
    dict set reroute [$net getName] $net
    dict lappend classes cleared [$net getName]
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
    dict lappend classes crossing [$net getName]
  }
}

# The detailed router splits wires on gcell lines, and a split that lies on the M2 shape of a
# pin of the same net (SDFHx1 D, SE and SI) stopped earlier ECO routes with DRT-1231. Those nets
# are routed again from their guides.
set lines_x [dict create]
set lines_y [dict create]
set grid [$block getGCellGrid]
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $reroute [$net getName]]} {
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
          default { error "eco_function: [$inst getName] has orientation [$inst getOrient]" }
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
    dict lappend classes cut [$net getName]
  }
}

dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    error "eco_function: $name has no route guides"
  }
}
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco_function: cells added $cells_added ([join [lmap inst $changed {$inst getName}]]), removed 0, resized 0"
dict for {class names} $classes {
  puts "eco_function: $class nets [llength $names]: [join [lsort $names]]"
}
puts "eco_function: [dict size $reroute] nets to route"

# Detailed route in a session of its own. On a pin without access point (DRT-1231) that pin's
# net loses its wires too and the route runs once more.
for {set attempt 1} {1} {incr attempt} {
  write_db $::env(RESULTS_DIR)/6_eco_placed.odb
  file delete $::env(RESULTS_DIR)/eco_route.txt
  flush stdout
  set code [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file dirname $::env(DESIGN_CONFIG)]/eco_route.tcl >@ stdout 2>@ stderr
  } message options]
  if {$code == 0} {
    break
  }
  set pins {}
  if {[file exists $::env(RESULTS_DIR)/eco_route.txt]} {
    set file [open $::env(RESULTS_DIR)/eco_route.txt]
    set pins [split [string trim [read $file]] "\n"]
    close $file
  }
  if {[llength $pins] == 0 || $attempt > 1} {
    error "eco_function: detailed route attempt $attempt failed ([dict get $options -errorcode]) [join $pins]"
  }
  foreach pin $pins {
    set net NULL
    if {[regexp {^PIN/(.*)$} $pin -> port]} {
      set net [[$block findBTerm $port] getNet]
    } else {
      set net [[eco_iterm $pin] getNet]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_function: attempt $attempt stopped at [join $pins], their nets routed again"
}
file delete $::env(RESULTS_DIR)/6_eco_placed.odb
puts "eco_function: routed in $attempt attempts"
