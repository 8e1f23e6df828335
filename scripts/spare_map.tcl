# The mapping's spares (instance to master and group), pins (instance/pin to net), moves
# (instance/pin to old and new net) and nets (net to kind), with the faults found on the block.
proc spare_map_read {path block} {
  set spares [dict create]
  set pins [dict create]
  set pin_lines [dict create]
  set moves [dict create]
  set nets [dict create]
  set faults {}
  if {![file readable $path]} {
    return [dict create spares $spares pins $pins moves $moves nets $nets faults [list "mapping $path is missing"]]
  }

  # lines
  set source [file tail $path]
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    set where "$source line $number"
    set widths {spare 4 pin 3 move 4 net 6}
    if {![dict exists $widths [lindex $fields 0]]} {
      lappend faults "$where is not understood: $line"
      continue
    }
    set count [dict get $widths [lindex $fields 0]]
    if {[llength $fields] != $count} {
      lappend faults "$where has [llength $fields] fields, and a [lindex $fields 0] line takes $count: $line"
      continue
    }
    switch [lindex $fields 0] {
      spare {
        lassign $fields - name master group
        if {[dict exists $spares $name]} {
          lappend faults "$where names spare $name again"
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          lappend faults "$where names instance $name, which is missing"
          continue
        }
        if {![regexp {^spare_([gm]\d+)_} $name -> own]} {
          lappend faults "$where names $name, which is no spare cell"
          continue
        }
        if {[[$inst getMaster] getName] ne $master} {
          lappend faults "$where gives $name as $master, but it is a [[$inst getMaster] getName]"
        }
        if {$group ne $own} {
          lappend faults "$where gives $name in group $group, but it belongs to $own"
        }
        dict set spares $name [list $master $own]
      }
      pin - move {
        set target [lindex $fields 1]
        if {[dict exists $pins $target] || [dict exists $moves $target]} {
          lappend faults "$where names pin $target again"
          continue
        }
        if {![regexp {^(.+)/([^/]+)$} $target -> name pin]} {
          lappend faults "$where names $target, which is no INSTANCE/PIN"
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          lappend faults "$where names instance $name, which is missing"
          continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          lappend faults "$where names pin $target, which is no signal pin of [[$inst getMaster] getName]"
          continue
        }
        set missing 0
        foreach net [lrange $fields 2 end] {
          if {[$block findNet $net] eq "NULL"} {
            lappend faults "$where names net $net, which is missing"
            set missing 1
          }
        }
        if {$missing} {
          continue
        }
        if {[lindex $fields 0] eq "pin"} {
          dict set pins $target [lindex $fields 2]
          dict set pin_lines $target $where
        } elseif {[string match spare_* $name]} {
          lappend faults "$where moves $target, a spare pin, which takes a pin line"
        } elseif {[lindex $fields 2] eq [lindex $fields 3]} {
          lappend faults "$where moves $target from [lindex $fields 2] to the same net"
        } else {
          dict set moves $target [lrange $fields 2 3]
        }
      }
      net {
        lassign $fields - net kind length slew hold
        if {[dict exists $nets $net]} {
          lappend faults "$where names net $net again"
          continue
        }
        if {[$block findNet $net] eq "NULL"} {
          lappend faults "$where names net $net, which is missing"
          continue
        }
        if {$kind ni {new tapped cut tie}} {
          lappend faults "$where gives net $net the kind $kind (new, tapped, cut or tie)"
          continue
        }
        if {$kind eq "tie" && ![regexp {^spare_[gm]\d+_low$} $net]} {
          lappend faults "$where gives $net the kind tie, but it is no group's tie net"
        }
        foreach {label value} [list length $length slew $slew hold $hold] {
          if {![string is double -strict $value] && $value ne "-"} {
            lappend faults "$where gives net $net the $label $value, which is no number"
          }
        }
        dict set nets $net $kind
      }
    }
  }
  close $stream

  # Each used spare needs a pin line, each pin line a used spare, and each net that a pin or
  # move touches a net line, as do the tie nets that lose an input.
  set touched [dict create]
  set ties [dict create]
  dict for {target net} $pins {
    regexp {^(.+)/([^/]+)$} $target -> name pin
    if {![dict exists $spares $name]} {
      lappend faults "[dict get $pin_lines $target] names pin $target, but $name has no spare line"
      dict unset pins $target
      continue
    }
    dict set touched $net 1
    if {[[[$block findInst $name] findITerm $pin] isInputSignal]} {
      dict set ties spare_[lindex [dict get $spares $name] 1]_low 1
    }
  }
  dict for {name spare} $spares {
    if {[llength [dict filter $pins key $name/*]] == 0} {
      lappend faults "spare $name has no pin line"
    }
  }
  dict for {target change} $moves {
    foreach net $change {
      dict set touched $net 1
    }
  }
  foreach net [concat [dict keys $touched] [dict keys $ties]] {
    if {![dict exists $nets $net]} {
      lappend faults "net $net is changed by the mapping but has no net line"
    }
  }
  dict for {net kind} $nets {
    if {![dict exists $touched $net] && ![dict exists $ties $net]} {
      lappend faults "net $net has a net line, but no pin or move of the mapping touches it"
    } elseif {[dict exists $ties $net] && $kind ne "tie"} {
      lappend faults "net $net loses a spare input, so its kind is tie, not $kind"
    }
  }
  return [dict create spares $spares pins $pins moves $moves nets $nets faults $faults]
}

proc spare_map_net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}

# Faults of the mapping's pins and moves against the block's connections: each pin on its net,
# and an output the only driver of its net.
proc spare_map_check {map block} {
  set faults {}
  foreach {kind lines} [list pin [dict get $map pins] move [dict get $map moves]] {
    dict for {target wanted} $lines {
      regexp {^(.+)/([^/]+)$} $target -> name pin
      set iterm [[$block findInst $name] findITerm $pin]
      if {$kind eq "move"} {
        set wanted [lindex $wanted 1]
      }
      if {[spare_map_net_name $iterm] ne "net $wanted"} {
        lappend faults "$target is on [spare_map_net_name $iterm], not on $wanted as mapped"
        continue
      }
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && $other ne $iterm} {
          lappend faults "$target drives $wanted together with [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend faults "$target drives $wanted together with port [$bterm getName]"
        }
      }
    }
  }
  return $faults
}

# Faults of one spare's pins that the mapping does not list: an input off the tie net or a
# connected output.
proc spare_map_unlisted {inst low map} {
  set faults {}
  set tie [expr {$low eq "NULL" ? "a tie net" : [$low getName]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set target [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $map pins $target]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($low eq "NULL" || $net ne $low)} {
      lappend faults "$target is on [spare_map_net_name $iterm], not on $tie"
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$loads > 0} {
        lappend faults "$target is connected to $loads more pins on net [$net getName]"
      }
    }
  }
  return $faults
}
