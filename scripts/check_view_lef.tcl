# openroad scripts/check_view_lef.tcl, with VIEW_DB (the routed database), VIEW_LEF and
# VIEW_SUPPLY_LAYER
set failed 0
proc fail {message} {
  global failed
  puts "FAIL $message"
  incr failed
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]
read_lef -library $::env(VIEW_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  fail "[file tail $::env(VIEW_LEF)] has no macro [$block getName]"
  exit 1
}

# outline
set width [expr {[$die dx] / $microns}]
set height [expr {[$die dy] / $microns}]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail [format "size %.3f x %.3f um in the LEF, %.3f x %.3f um in the database" \
    [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}] $width $height]
}
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType] in the LEF, BLOCK expected"
}
puts [format "size %.3f x %.3f um" $width $height]

# Shapes as {layer xl yl xh yh} in microns from the lower left corner of the die.
proc shape {box} {
  global die microns
  return [list [[$box getTechLayer] getName] \
    [expr {([$box xMin] - [$die xMin]) / $microns}] [expr {([$box yMin] - [$die yMin]) / $microns}] \
    [expr {([$box xMax] - [$die xMin]) / $microns}] [expr {([$box yMax] - [$die yMin]) / $microns}]]
}
proc edges {shapes} {
  global width height
  set found {}
  foreach shape $shapes {
    lassign $shape layer xl yl xh yh
    foreach {edge touches} [list west [expr {$xl <= 0}] east [expr {$xh >= $width}] south [expr {$yl <= 0}] north [expr {$yh >= $height}]] {
      if {$touches} {
        lappend found $edge
      }
    }
  }
  return [lsort -unique $found]
}

# pins: name, direction, use, edge, layer and shape
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape $box]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape $box]
    }
  }
  set shapes [lsort $shapes]
  if {![dict exists $lef_pins $name]} {
    fail "pin $name is missing from the LEF"
    continue
  }
  lassign [dict get $lef_pins $name] direction use lef_shapes
  dict unset lef_pins $name
  if {$direction ne [$bterm getIoType] || $use ne [$bterm getSigType]} {
    fail "pin $name is $direction $use in the LEF, [$bterm getIoType] [$bterm getSigType] in the database"
  }
  if {$use in {POWER GROUND}} {
    continue
  }
  if {$lef_shapes ne $shapes} {
    fail "pin $name: LEF [edges $lef_shapes] $lef_shapes, database [edges $shapes] $shapes"
  } elseif {[llength [edges $shapes]] != 1} {
    fail "pin $name touches [llength [edges $shapes]] edges of the outline"
  }
  dict incr counts "[edges $shapes] [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]"
}
dict for {name values} $lef_pins {
  fail "pin $name of the LEF is not in the database"
}
dict for {place count} $counts {
  puts "pins $place: $count"
}

# supplies: VDD and VSS alone, on the top supply layer
set supply_layer $::env(VIEW_SUPPLY_LAYER)
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] [$mterm getSigType]
  }
}
if {$supplies ne {VDD POWER VSS GROUND} && $supplies ne {VSS GROUND VDD POWER}} {
  fail "supply pins of the LEF: $supplies, VDD POWER and VSS GROUND expected"
}
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape $box]
    }
  }
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  if {$layers ne $supply_layer} {
    fail "supply pin $name is on [expr {[llength $layers] ? $layers : "no layer"}], $supply_layer expected"
  }
  set bterm [$block findBTerm $name]
  set database {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend database [shape $box]
      }
    }
  }
  if {[lsort $shapes] ne [lsort $database]} {
    fail "supply pin $name: [llength $shapes] shapes in the LEF differ from the database's [llength $database]"
  }
  puts "supply $name [$mterm getSigType]: [llength $shapes] straps on $layers"
}

if {$failed} {
  puts "check_view_lef: failed"
  exit 1
}
puts "check_view_lef: passed"
