# Metal-only ECO, fourth step: the router's own rule check around the new wires, run on the ECO's
# database (ECO_CHECK=final) and, once, over the same box on its start (ECO_CHECK=start). The
# routing session sees the held nets only as special wiring, and its router missed corner
# spacing on M3 against them in the first run, so the markers of the ECO's database that name a
# routed net and are not in the start are written out for the next routing round.
set stage $::env(ECO_CHECK)
set routed [split [string trim [read [open $::env(RESULTS_DIR)/eco_metal_nets.txt]]] "\n"]
read_db $::env(RESULTS_DIR)/[expr {$stage eq "final" ? "6_final.odb" : "6_routed.odb"}]
set block [ord::get_db_block]

# the box of the routed nets' pins, with 5 um around them for the router's detours
if {$stage eq "final"} {
  set box ""
  foreach iterm [concat {*}[lmap name $routed {[$block findNet $name] getITerms}]] {
    set bounds [$iterm getBBox]
    set edges [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  if {$box eq ""} {
    error "eco_metal_check: the routed nets have no pins"
  }
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  lassign $box x1 y1 x2 y2
  set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set channel [open $::env(RESULTS_DIR)/eco_metal_check_box.txt w]
  puts $channel $box
  close $channel
} else {
  set box [string trim [read [open $::env(RESULTS_DIR)/eco_metal_check_box.txt]]]
}

set report $::env(REPORTS_DIR)/eco_metal_check_$stage.rpt
drt::check_drc -box $box -output_file $report -marker_name eco_check
set channel [open $report]
set text [read $channel]
close $channel
set markers {}
foreach {- type sources bounds layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
  lappend markers [list $type $layer $bounds $sources]
}
puts "eco_metal_check: $stage, [llength $markers] markers in [lmap value $box {format %.1f [expr {$value / 1000.0}]}] um"
set channel [open $::env(RESULTS_DIR)/eco_metal_check_$stage.txt w]
puts $channel [join $markers "\n"]
close $channel
if {![file exists $::env(RESULTS_DIR)/eco_metal_check_start.txt] || ![file exists $::env(RESULTS_DIR)/eco_metal_check_final.txt]} {
  exit
}

# markers of the ECO's database on routed nets, but for those already at the start
proc read_markers {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}
set start [lmap marker [read_markers $::env(RESULTS_DIR)/eco_metal_check_start.txt] {lrange $marker 0 2}]
set new {}
foreach marker [read_markers $::env(RESULTS_DIR)/eco_metal_check_final.txt] {
  if {[lsearch -exact $start [lrange $marker 0 2]] >= 0} {
    continue
  }
  set sources [regexp -all -inline {\S+} [lindex $marker 3]]
  set ours 0
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact $routed $name] >= 0} {
      set ours 1
    }
  }
  if {$ours} {
    lappend new $marker
  }
}

# A marker between a routed net and another net is one that the routing session could not see,
# since the other net was special wiring there, and the next round avoids it. A marker that
# names a routed net alone is listed apart: the routing session timed the same net as routed
# and reported no marker on it.
set held [open $::env(RESULTS_DIR)/eco_metal_markers.txt w]
set own [open $::env(RESULTS_DIR)/eco_metal_markers_own.txt w]
set counts {held 0 own 0}
foreach marker $new {
  lassign $marker type layer bounds sources
  regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $bounds -> x1 y1 x2 y2
  set kind [expr {[llength [regexp -all -inline {net:\S+} $sources]] > 1 ? "held" : "own"}]
  puts [expr {$kind eq "held" ? $held : $own}] "$layer $x1 $y1 $x2 $y2 [string map {{ } _} $type] [string map {{ } ,} $sources]"
  dict incr counts $kind
  puts "eco_metal_check: new marker $type on $layer at $x1 $y1 between $sources ($kind)"
}
close $held
close $own
puts "eco_metal_check: [dict get $counts held] new markers against held nets, [dict get $counts own] on a routed net alone"
