# Metal-only ECO, first step: connects the spares as the mapping says on a copy of the routed
# database, takes the wires off every net that the mapping changes, and writes the result as a
# database and as a DEF for the routing session of flow/eco_metal_route.py.
read_db $::env(RESULTS_DIR)/6_routed.odb
set block [ord::get_db_block]

proc find_iterm {pin} {
  if {![regexp {^(.*)/([^/]+)$} $pin -> name term]} {
    error "eco_metal: $pin names no instance pin"
  }
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
      return [$inst findITerm $term]
    }
  }
  error "eco_metal: no pin $pin"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" && [dict exists $::kinds $name] && [dict get $::kinds $name] eq "new"} {
    set net [odb::dbNet_create $::block $name]
  }
  if {$net eq "NULL"} {
    error "eco_metal: no net $name"
  }
  return $net
}

# Spares and the nets they join are dont_touch. Both are released for the connection only.
proc reconnect {iterm net} {
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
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

# the mapping, nets first
set kinds [dict create]
set file [open $::env(ECO_MAP)]
while {[gets $file text] >= 0} {
  set line [regexp -all -inline {\S+} $text]
  if {[lindex $line 0] eq "net"} {
    dict set kinds [lindex $line 1] [lindex $line 2]
  }
}
close $file
set changed {}
set spares 0
set file [open $::env(ECO_MAP)]
while {[gets $file text] >= 0} {
  set line [regexp -all -inline {\S+} $text]
  if {[string match "#*" $text] || [llength $line] == 0} {
    continue
  }
  switch -- [lindex $line 0] {
    spare {
      if {[$block findInst [lindex $line 1]] eq "NULL" || [[[$block findInst [lindex $line 1]] getMaster] getName] ne [lindex $line 2]} {
        error "eco_metal: spare [lindex $line 1] is not a [lindex $line 2] here"
      }
      incr spares
    }
    pin {
      reconnect [find_iterm [lindex $line 1]] [find_net [lindex $line 2]]
    }
    move {
      set iterm [find_iterm [lindex $line 1]]
      if {[[$iterm getNet] getName] ne [lindex $line 2]} {
        error "eco_metal: [lindex $line 1] is on [[$iterm getNet] getName], not on [lindex $line 2]"
      }
      reconnect $iterm [find_net [lindex $line 3]]
    }
    net {
      lappend changed [lindex $line 1]
    }
    default {
      error "eco_metal: mapping line not understood: $line"
    }
  }
}
close $file

# every changed net is routed afresh; a spare output's new net has no wire yet
set cleared 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal: the mapping's net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_metal: $spares spares connected, [llength $changed] nets to route, $cleared of them had wires"

set file [open $::env(RESULTS_DIR)/eco_metal_nets.txt w]
puts $file [join $changed "\n"]
close $file
write_db $::env(RESULTS_DIR)/6_eco_connected.odb
write_def $::env(RESULTS_DIR)/6_eco_connected.def
