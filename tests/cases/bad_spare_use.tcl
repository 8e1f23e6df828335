# Derives a database with one spare input in use that the mapping does not list: the first such
# input of a used spare, or else of an unused gate in a used spare's group, leaves its tie net
# for the signal net of the mapping's first input pin. The spare stays dont_touch, so the spare
# list and the floorplan check must each fail on that pin alone.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. scripts spare_map.tcl]
set spare_map [spare_map_read $::env(SPARE_MAP) $block]
if {[llength [dict get $spare_map faults]]} {
  puts "the mapping does not hold on [file tail $::env(CHECK_DB)]: [lindex [dict get $spare_map faults] 0]"
  exit 1
}

# signal net of the first mapped input
set signal ""
foreach target [lsort -dictionary [dict keys [dict get $spare_map pins]]] {
  regexp {^(.+)/([^/]+)$} $target -> name pin
  if {[[[$block findInst $name] findITerm $pin] isInputSignal]} {
    set signal [$block findNet [dict get $spare_map pins $target]]
    break
  }
}
if {$signal eq ""} {
  puts "the mapping connects no spare input"
  exit 1
}

# a tied input that the mapping does not list, flip-flops aside
set used [lsort -dictionary [dict keys [dict get $spare_map spares]]]
set groups [lsort -unique [lmap name $used {regsub {^(spare_[gm]\d+)_.*$} $name {\1}}]]
set unused {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_[gm]\d+)_} $name -> group] && $group in $groups && $name ni $used} {
    lappend unused $name
  }
}
set planted ""
foreach name [concat $used [lsort -dictionary $unused]] {
  if {[string match *_flop $name]} {
    continue
  }
  set inst [$block findInst $name]
  regexp {^(spare_[gm]\d+)_} $name -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${group}_low"
        && ![dict exists $spare_map pins $name/[[$iterm getMTerm] getName]]} {
      set planted $iterm
      break
    }
  }
  if {$planted ne ""} {
    break
  }
}
if {$planted eq ""} {
  puts "no tied spare input near the mapped spares to plant a fault in"
  exit 1
}

# dont_touch is lifted for the move, and put back
set inst [$planted getInst]
set low [$planted getNet]
set held [list [$inst isDoNotTouch] [$low isDoNotTouch] [$signal isDoNotTouch]]
$inst setDoNotTouch 0
$low setDoNotTouch 0
$signal setDoNotTouch 0
$planted disconnect
$planted connect $signal
$inst setDoNotTouch [lindex $held 0]
$low setDoNotTouch [lindex $held 1]
$signal setDoNotTouch [lindex $held 2]
puts "planted [$inst getName] [[$planted getMTerm] getName] [$signal getName]"
write_db $::env(CASE_DB)
