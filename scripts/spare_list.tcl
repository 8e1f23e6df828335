set failures 0
proc fail {message} {
  global failures
  puts "FAIL spares $message"
  incr failures
}

file delete $::env(SPARE_LIST)
if {![file exists $::env(SPARE_DB)]} {
  fail "database $::env(SPARE_DB) is missing"
  exit 1
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# spares that a metal ECO's mapping uses
set mapped [expr {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""}]
set spare_map [dict create spares {} pins {} moves {}]
if {$mapped} {
  source [file join [file dirname [info script]] spare_map.tcl]
  set spare_map [spare_map_read $::env(SPARE_MAP) $block]
  foreach fault [concat [dict get $spare_map faults] [spare_map_check $spare_map $block]] {
    fail $fault
  }
}

# spare groups by name
set group_roles {
  tie TIE nand2_0 NAND2 nand2_1 NAND2 nor2_0 NOR2 nor2_1 NOR2 and2 AND2 or2 OR2 inv_0 INV inv_1 INV
  ao21 AO21 buf BUF delay DELAY flop FLOP
}
set masters {
  TIE ^TIELO NAND2 ^NAND2x NOR2 ^NOR2x AND2 ^AND2x OR2 ^OR2x INV ^INVx AO21 ^AO21x BUF ^BUFx
  DELAY ^HB FLOP ^SDF
}
set spares [dict create]
set groups [dict create]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
  set name [$inst getName]
  if {![regexp {^spare_([gm])(\d+)_(.+)$} $name -> type number role]} {
    continue
  }
  set group $type$number
  if {$type eq "g" && [dict exists $group_roles $role]} {
    set kind [dict get $group_roles $role]
  } elseif {$type eq "m" && $role eq "tie"} {
    set kind TIE
  } elseif {$type eq "m" && [regexp {^delay_\d+$} $role]} {
    set kind DELAY
  } else {
    fail "$name has no role of a spare group"
    continue
  }
  dict set spares $name [list $inst $kind $group]
  dict lappend groups $group $role
}
if {[dict size $spares] == 0} {
  fail "[file tail $::env(SPARE_DB)] holds no spare cells"
  exit 1
}

# every group whole
set highest -1
foreach group [dict keys $groups] {
  if {[regexp {^g(\d+)$} $group -> digits]} {
    set highest [expr {max($highest, [scan $digits %d])}]
  }
}
if {$highest < 0} {
  fail "no group stands on the grid"
}
for {set number 0} {$number <= $highest} {incr number} {
  if {![dict exists $groups g$number]} {
    fail "group g$number is missing"
  }
}
for {set number 0} {$number < $macros} {incr number} {
  if {![dict exists $groups m$number]} {
    fail "group m$number is missing"
  }
}
dict for {group roles} $groups {
  if {[string index $group 0] eq "g"} {
    set wanted [dict keys $group_roles]
  } else {
    set wanted tie
    if {[lsearch -regexp $roles {^delay_}] < 0} {
      fail "group $group has no delay cell"
    }
  }
  foreach role $wanted {
    if {$role ni $roles} {
      fail "group $group has no $role (spare_${group}_$role)"
    }
  }
}

# The port behind a pin through buffers alone, or where the walk stopped.
proc port_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list stop "an open pin"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [list stop "undriven net [$net getName]"]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return [list stop "$master [$driver getName]"]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list stop "a loop at [$net getName]"]
}

# connections, placement and clocks
set rows {}
set kinds [dict create]
set clocks [dict create]
dict for {name spare} $spares {
  lassign $spare inst kind group
  set master [[$inst getMaster] getName]
  set low spare_${group}_low
  if {![regexp [dict get $masters $kind] $master]} {
    fail "$name is a $master, which is no $kind cell"
  }
  if {$kind ne "FLOP" && ![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  if {$kind eq "FLOP" && [$inst findITerm CLK] eq "NULL"} {
    fail "$name has no CLK pin"
  }
  set clock -
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $spare_map pins $name/$pin]} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
    if {$kind eq "FLOP"} {
      switch $pin {
        CLK {
          lassign [port_behind $iterm] end place
          if {$end eq "port" && $place in {clk ring_clk}} {
            set clock $place
          } else {
            fail "$name/CLK reaches no clock port, but ends at [expr {$end eq "port" ? "port $place" : $place}]"
          }
        }
        SE {
          lassign [port_behind $iterm] end place
          if {$end ne "port" || $place ne "scan_en"} {
            fail "$name/SE reaches no scan_en, but ends at [expr {$end eq "port" ? "port $place" : $place}]"
          }
        }
        D {
          if {$net_name ne "net $low"} {
            fail "$name/D is on $net_name, not on $low"
          }
        }
      }
    } elseif {$kind eq "TIE"} {
      if {[$iterm isOutputSignal] && $net_name ne "net $low"} {
        fail "$name/$pin is on $net_name, not on $low"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net_name ne "net $low"} {
        fail "$name/$pin is on $net_name, not on $low"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$loads > 0} {
        fail "$name/$pin is connected to $loads more pins on net [$net getName]"
      }
    }
  }
  lassign [$inst getLocation] x y
  set row [format "%s %s %s %s %s %.3f %.3f %s" $name $master $kind $group $clock \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] [$inst getOrient]]
  if {$mapped} {
    append row [expr {[dict exists $spare_map spares $name] ? " used" : " -"}]
  }
  lappend rows $row
  dict incr kinds $kind
  if {$clock ne "-"} {
    dict incr clocks $clock
  }
}

# tie nets serve their own group alone
foreach group [dict keys $groups] {
  set net [$block findNet spare_${group}_low]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    set target $owner/[[$iterm getMTerm] getName]
    if {([dict exists $spare_map pins $target] && [dict get $spare_map pins $target] eq [$net getName])
        || ([dict exists $spare_map moves $target] && [lindex [dict get $spare_map moves $target] 1] eq [$net getName])} {
      continue
    }
    if {![string match spare_${group}_* $owner]} {
      fail "net spare_${group}_low reaches $owner/[[$iterm getMTerm] getName] outside its group"
    }
  }
  foreach bterm [$net getBTerms] {
    fail "net spare_${group}_low reaches port [$bterm getName]"
  }
}

if {$failures > 0} {
  puts "FAIL spares: $failures faults in [dict size $spares] spare cells of [dict size $groups] groups"
  exit 1
}

set stream [open $::env(SPARE_LIST).part w]
if {$mapped} {
  puts $stream "# written by scripts/spare_list.tcl from [file tail $::env(SPARE_DB)] and [file tail $::env(SPARE_MAP)]"
  puts $stream "# instance master kind group clock x_um y_um orientation use (used by the mapping, or -)"
} else {
  puts $stream "# written by scripts/spare_list.tcl from [file tail $::env(SPARE_DB)]"
  puts $stream "# instance master kind group clock x_um y_um orientation"
}
foreach row [lsort -dictionary $rows] {
  puts $stream $row
}
foreach kind {NAND2 NOR2 AND2 OR2 INV AO21 BUF DELAY FLOP TIE} {
  puts $stream "count kind $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]"
}
foreach clock [lsort [dict keys $clocks]] {
  puts $stream "count clock $clock [dict get $clocks $clock]"
}
close $stream
file rename -force $::env(SPARE_LIST).part $::env(SPARE_LIST)
set summary "spares: [dict size $spares] cells in [dict size $groups] groups, [dict size $clocks] clocks"
if {$mapped} {
  append summary ", [dict size [dict get $spare_map spares]] used by [file tail $::env(SPARE_MAP)]"
}
puts $summary
