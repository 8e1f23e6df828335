# Maps the gates of eco_logic.txt (flow/eco_revision.py) onto release 2.0's spare cells and
# writes the mapping with each changed net's estimated length, slew at SS and hold at FF. The
# edits stay in this session; flow/eco_metal.tcl applies the written mapping.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_routed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Verilog names of the flat netlist keep their brackets; the database escapes them.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_map: no net $name"
  }
  return $net
}

proc find_iterm {pin} {
  if {![regexp {^(.*)/([^/]+)$} $pin -> name term]} {
    error "eco_map: $pin names no instance pin"
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
    error "eco_map: no pin $pin"
  }
  return [$inst findITerm $term]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest signal pin of a net to a point
proc net_reach {net xy} {
  set best 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set best [expr {min($best, [distance [pin_xy $iterm] $xy])}]
    }
  }
  return $best
}

# spares by kind
set kinds {nand2 NAND2 nor2 NOR2 and2 AND2 or2 OR2 inv INV ao21 AO21 buf BUF delay HB}
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> group role]} {
    if {[dict exists $kinds $role]} {
      set box [$inst getBBox]
      dict lappend free [dict get $kinds $role] [list $inst g$group \
        [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
    }
  }
}

proc take_spare {kind xy} {
  set best ""
  set best_distance 1e9
  foreach entry [dict get $::free $kind] {
    set d [distance [lindex $entry 2] $xy]
    if {$d < $best_distance} {
      set best $entry
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco_map: no free spare $kind"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

# the logic
set literals [dict create]
set gates {}
set cut ""
set ors {}
set file [open $::env(RESULTS_DIR)/eco_logic.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  switch [lindex $line 0] {
    target {}
    literal {dict set literals [lindex $line 1] [lrange $line 2 end]}
    gate {lappend gates [lrange $line 1 end]}
    cut {set cut [lrange $line 1 end]}
    or {lappend ors [lrange $line 1 end]}
    default {error "eco_map: line not understood: $line"}
  }
}
close $file
if {$cut eq "" || [llength $gates] == 0} {
  error "eco_map: eco_logic.txt holds no cut or no gate"
}

# Literals are tapped on the candidate net nearest the cut, where revision_read_n is used.
lassign $cut cut_net cut_symbol
set cut_db [find_net $cut_net]
set cut_driver ""
foreach iterm [$cut_db getITerms] {
  if {[$iterm isOutputSignal]} {
    set cut_driver [pin_xy $iterm]
  }
}
# A literal whose nets lie far from there is taken from a near net of the other polarity
# through a spare inverter.
set symbol_net [dict create]
set symbol_xy [dict create]
set inverted_penalty 10.0
set inverters {}
dict for {name candidates} $literals {
  set best ""
  foreach candidate $candidates {
    set inverted [string match ~* $candidate]
    set net [find_net [string trimleft $candidate ~]]
    set reach [expr {[net_reach $net $cut_driver] + $inverted * $inverted_penalty}]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $net $reach $inverted]
    }
  }
  if {[lindex $best 2]} {
    dict set symbol_net tap_$name [lindex $best 0]
    lappend inverters [list INV $name tap_$name]
  } else {
    dict set symbol_net $name [lindex $best 0]
  }
}
set gates [concat $inverters $gates]

# gates in order, each on the free spare nearest the nets it joins
set placed {}
foreach gate $gates {
  lassign $gate kind output
  set inputs [lrange $gate 2 end]
  set points {}
  foreach input $inputs {
    if {[dict exists $symbol_xy $input]} {
      lappend points [dict get $symbol_xy $input]
    } else {
      set net [dict get $symbol_net $input]
      set nearest ""
      foreach iterm [$net getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && ($nearest eq "" || [distance [pin_xy $iterm] $cut_driver] < [distance $nearest $cut_driver])} {
          set nearest [pin_xy $iterm]
        }
      }
      lappend points $nearest
    }
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set spare [take_spare $kind [list $x $y]]
  dict set symbol_xy $output [lindex $spare 2]
  lappend placed [list $spare $kind $output $inputs]
}

# the cut and the ORs on register inputs
set cut_loads [lrange $cut 2 end]
set points [list $cut_driver [dict get $symbol_xy $cut_symbol]]
foreach load $cut_loads {
  lappend points [pin_xy [find_iterm $load]]
}
set x 0.0
set y 0.0
foreach point $points {
  set x [expr {$x + [lindex $point 0] / [llength $points]}]
  set y [expr {$y + [lindex $point 1] / [llength $points]}]
}
set spare [take_spare AND2 [list $x $y]]
dict set symbol_net cut_source $cut_db
lappend placed [list $spare AND2 cut [list cut_source $cut_symbol] $cut_loads]
set index 0
foreach entry $ors {
  lassign $entry net symbol
  set loads [lrange $entry 2 end]
  set net_db [find_net $net]
  set points [lmap load $loads {pin_xy [find_iterm $load]}]
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set best ""
  foreach kind {OR2 AO21} {
    if {[llength [dict get $free $kind]] == 0} {
      continue
    }
    set candidate [take_spare $kind [list $x $y]]
    if {$best eq "" || [distance [lindex $candidate 2] [list $x $y]] < [distance [lindex [lindex $best 0] 2] [list $x $y]]} {
      if {$best ne ""} {
        dict lappend free [lindex $best 1] [lindex $best 0]
      }
      set best [list $candidate $kind]
    } else {
      dict lappend free $kind $candidate
    }
  }
  dict set symbol_net or_source_$index $net_db
  lappend placed [list [lindex $best 0] [lindex $best 1] or_$index [list or_source_$index $symbol] $loads]
  incr index
}

# connections: pin -> net name, and moved base pins
set connections {}
set moves {}
set new_nets [dict create]
foreach entry $placed {
  lassign $entry spare kind output inputs loads
  set inst [lindex $spare 0]
  set name [$inst getName]
  set out_net eco_revision_$output
  dict set new_nets $out_net $name
  set pins [dict get {NOR2 {A B} NAND2 {A B} OR2 {A B} AND2 {A B} INV {A} BUF {A} HB {A} AO21 {A1 B}} $kind]
  foreach pin $pins input $inputs {
    if {[dict exists $symbol_xy $input] && ![dict exists $symbol_net $input]} {
      lappend connections [list $name/$pin eco_revision_$input]
    } else {
      lappend connections [list $name/$pin [[dict get $symbol_net $input] getName]]
    }
  }
  if {$kind eq "AO21"} {
    lappend connections [list $name/A2 [[dict get $symbol_net [lindex $inputs 0]] getName]]
  }
  lappend connections [list $name/Y $out_net]
  foreach load $loads {
    set iterm [find_iterm $load]
    lappend moves [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName] $out_net]
  }
}

# A new net longer than about 60 um is driven by a group's BUFx2, so that no x1 spare drives it.
proc net_pins {net_name} {
  set pins {}
  foreach connection $::connections {
    if {[lindex $connection 1] eq $net_name} {
      lappend pins [lindex $connection 0]
    }
  }
  foreach move $::moves {
    if {[lindex $move 2] eq $net_name} {
      lappend pins [lindex $move 0]
    }
  }
  return $pins
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set buffer_reach 60.0
foreach net_name [dict keys $new_nets] {
  set pins [net_pins $net_name]
  set points [lmap pin $pins {pin_xy [find_iterm $pin]}]
  if {[span $points] <= $buffer_reach} {
    continue
  }
  set driver [lsearch -inline -glob $pins "[dict get $new_nets $net_name]/*"]
  set driver_xy [pin_xy [find_iterm $driver]]
  set buffer [take_spare BUF $driver_xy]
  set buffer_name [[lindex $buffer 0] getName]
  set far_net ${net_name}_far
  foreach pin $pins {
    if {$pin ne $driver && [distance [pin_xy [find_iterm $pin]] $driver_xy] > $buffer_reach / 2} {
      set index [lsearch -exact -index 0 $connections $pin]
      if {$index >= 0} {
        lset connections $index 1 $far_net
      } else {
        set index [lsearch -exact -index 0 $moves $pin]
        lset moves $index 2 $far_net
      }
    }
  }
  lappend connections [list $buffer_name/A $net_name] [list $buffer_name/Y $far_net]
  dict set new_nets $far_net $buffer_name
  lappend placed [list $buffer BUF [string range $far_net 13 end] {} {}]
  puts [format "eco_map: %s spans %.1f um, %s drives its far pins" $net_name [span $points] $buffer_name]
}

proc apply_mapping {connections moves} {
  foreach connection $connections {
    lassign $connection pin net_name
    set iterm [find_iterm $pin]
    set inst [$iterm getInst]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $net_name]
    }
    set held {}
    foreach object [list $inst [$iterm getNet] $net] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
      $object setDoNotTouch 1
    }
  }
  foreach move $moves {
    lassign $move pin old_name net_name
    set iterm [find_iterm $pin]
    $iterm disconnect
    $iterm connect [$::block findNet $net_name]
  }
}
apply_mapping $connections $moves

# estimates: the new wire of each net as the span of its pins, at the flow's signal wire capacitance
set wire_capacitance 0.173
proc changed_nets {} {
  set names [dict keys $::new_nets]
  foreach connection $::connections {
    set net [[find_iterm [lindex $connection 0]] getNet]
    if {[lsearch -exact $names [$net getName]] < 0} {
      lappend names [$net getName]
    }
  }
  foreach move $::moves {
    foreach name [lrange $move 1 2] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  foreach entry $::placed {
    set inst [lindex [lindex $entry 0] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set group_low [regsub {_[a-z0-9]+(_\d+)?$} [$inst getName] _low]
        if {[lsearch -exact $names $group_low] < 0} {
          lappend names $group_low
        }
      }
    }
  }
  return $names
}

proc net_kind {name} {
  if {[dict exists $::new_nets $name]} {
    return new
  }
  if {[string match spare_g*_low $name]} {
    return tie
  }
  foreach move $::moves {
    if {[lindex $move 1] eq $name} {
      return cut
    }
  }
  return tapped
}

proc net_figures {name} {
  set net [$::block findNet $name]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend points [pin_xy $iterm]
    }
  }
  set length [expr {[llength $points] > 1 ? [span $points] : 0.0}]
  set slew 0.0
  set hold ""
  if {[net_kind $name] ne "tie"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    set path [find_timing_paths -through [get_nets $name] -path_delay min -scenes fast]
    if {[llength $path]} {
      set hold [get_property [lindex $path 0] slack]
    }
  }
  return [list $length $slew $hold]
}

proc estimate {} {
  foreach name [changed_nets] {
    set net [$::block findNet $name]
    if {[net_kind $name] ne "tie" && $net ne "NULL"} {
      set length [lindex [net_figures $name] 0]
      set_load [expr {$length * $::wire_capacitance}] [get_nets $name]
    }
  }
}

estimate
report_checks -through [get_nets [dict keys $new_nets]] -path_delay min -scenes fast -fields {slew cap} -digits 1
report_checks -through [get_nets [dict keys $new_nets]] -path_delay max -scenes slow -fields {slew cap} -digits 1

# Hold at FF is met with the groups' delay cells, placed before the register that a path reaches.
set hold_target 10.0
foreach round {1 2 3} {
  set short {}
  foreach move $moves {
    lassign $move pin old_name net_name
    set path [find_timing_paths -to [get_pins $pin] -path_delay min -scenes fast]
    if {[llength $path] && [get_property [lindex $path 0] slack] < $hold_target && [string match */D $pin]} {
      lappend short $move
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach move $short {
    lassign $move pin old_name net_name
    set delay [take_spare HB [pin_xy [find_iterm $pin]]]
    set delay_name [[lindex $delay 0] getName]
    set delayed ${net_name}_delayed
    set index [lsearch -exact -index 0 $moves $pin]
    lset moves $index 2 $delayed
    lappend connections [list $delay_name/A $net_name] [list $delay_name/Y $delayed]
    dict set new_nets $delayed $delay_name
    lappend placed [list $delay HB [string range $delayed 13 end] {} {}]
    apply_mapping [list [list $delay_name/A $net_name] [list $delay_name/Y $delayed]] [list [list $pin $net_name $delayed]]
    puts "eco_map: $delay_name delays $pin"
  }
  estimate
}

# the mapping
set out [open $::env(ECO_MAP_OUT) w]
puts $out "# REVISION register of release 2.1 on release 2.0's spare cells, written by flow/eco_map.tcl"
puts $out "# from eco_logic.txt of flow/eco_revision.py. Lengths are the span of each net's pins, slews"
puts $out "# at SS and hold slacks at FF come from the flow's parasitics with that wire added, before routing."
puts $out "# spare INSTANCE MASTER GROUP"
puts $out "# pin INSTANCE/PIN NET"
puts $out "# move INSTANCE/PIN OLD_NET NEW_NET"
puts $out "# net NET KIND LENGTH_UM SLEW_SS_PS HOLD_FF_PS"
foreach entry [lsort -index 1 [lmap entry $placed {list [lindex $entry 0] [[lindex [lindex $entry 0] 0] getName]}]] {
  set inst [lindex [lindex $entry 0] 0]
  puts $out "spare [$inst getName] [[$inst getMaster] getName] [lindex [lindex $entry 0] 1]"
}
foreach connection [lsort -index 0 $connections] {
  puts $out "pin [join $connection { }]"
}
foreach move [lsort -index 0 $moves] {
  puts $out "move [join $move { }]"
}
foreach name [lsort [changed_nets]] {
  lassign [net_figures $name] length slew hold
  set kind [net_kind $name]
  if {$kind eq "tie"} {
    puts $out [format "net %s tie - - -" $name]
  } else {
    puts $out [format "net %s %s %.1f %.1f %s" $name $kind $length $slew [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
  }
}
close $out
puts "eco_map: [llength $placed] spares, [llength $connections] spare pins, [llength $moves] moved pins, [llength [changed_nets]] nets"
