# sta scripts/grade_paths.tcl, with GRADE_LIBRARIES, GRADE_NETLIST, GRADE_SPEF, GRADE_SDC (a plain
# func SDC), GRADE_SIGNOFF (sign-off's sta.tsv of that SDC at this corner), GRADE_THRESHOLD_PS and
# GRADE_WORK. Lists every setup endpoint of sign-off's table under the threshold, grouped by
# launching and capturing register, and reports the worst path of each group with its cause.
set threshold [expr {$::env(GRADE_THRESHOLD_PS) / 1000.0}]

proc group_name {name} {
  set name [lindex [split $name /] 0]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

# sign-off's endpoints under the threshold
set groups {}
set total 0
set lines 0
set channel [open $::env(GRADE_SIGNOFF)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} {
    continue
  }
  incr lines
  lassign $fields - - kind - slack end start
  if {$slack >= $threshold} {
    continue
  }
  incr total
  set key [list [group_name $start] [group_name $end] [lindex [split $end /] end] $kind]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 3] : 0}]
    dict set groups $key [list $slack $start $end [expr {$count + 1}]]
  } else {
    dict set groups $key [lreplace [dict get $groups $key] 3 3 [expr {[lindex [dict get $groups $key] 3] + 1}]]
  }
}
close $channel
if {!$lines} {
  puts "grade paths: FAIL no setup slacks in $::env(GRADE_SIGNOFF)"
  exit 1
}
puts [format "grade paths: %d of %d setup endpoints under %s ps in %d groups" $total $lines $::env(GRADE_THRESHOLD_PS) [dict size $groups]]

foreach library $::env(GRADE_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(GRADE_NETLIST)
link_design are_slice
read_sdc $::env(GRADE_SDC)
read_spef $::env(GRADE_SPEF)

proc object {name} {
  if {[string match */* $name]} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

# the data path of a report: cell stages, cell and wire delay, the slowest stage with its fanout,
# and the clock arrival at the launching and the capturing register
proc measure {start end} {
  sta::redirect_string_begin
  report_checks -from [object $start] -to [object $end] -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 1
  set text [sta::redirect_string_end]
  set section launch
  set stages 0
  set cell 0.0
  set wire 0.0
  set slowest 0.0
  set slowest_stage "-"
  set launch ""
  set capture ""
  set edge 0.0
  set clock_done 0
  set start_instance [expr {[string match */* $start] ? [join [lrange [split $start /] 0 end-1] /] : ""}]
  set end_instance [expr {[string match */* $end] ? [join [lrange [split $end /] 0 end-1] /] : ""}]
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set section capture
      continue
    }
    if {$section eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> - time]} {
      set edge $time
      continue
    }
    if {[regexp {^\s*([0-9]+)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> fanout delay time pin master]} {
      set output 1
    } elseif {[regexp {^\s*[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} {
      set output 0
      set fanout 0
    } else {
      continue
    }
    if {$section eq "launch"} {
      if {!$clock_done} {
        if {$start_instance eq "" ? $pin eq $start : (!$output && [string first $start_instance/ $pin] == 0)} {
          set launch $time
          set clock_done 1
        }
        continue
      }
      if {$output} {
        incr stages
        set cell [expr {$cell + $delay}]
        if {$stages > 1 && $delay > $slowest} {
          set slowest $delay
          set slowest_stage "$master x$fanout"
        }
      } else {
        set wire [expr {$wire + $delay}]
      }
    } elseif {$capture eq "" && $end_instance ne "" && !$output && [string first $end_instance/ $pin] == 0} {
      set capture [expr {$time - $edge}]
    }
  }
  return [list $stages $cell $wire $slowest $slowest_stage $launch $capture $text]
}

set report [open [file join $::env(GRADE_WORK) grade_paths_full.txt] w]
set rows {}
foreach key [dict keys $groups] {
  lappend rows [list [lindex [dict get $groups $key] 0] $key]
}
foreach row [lsort -real -index 0 $rows] {
  set key [lindex $row 1]
  lassign [dict get $groups $key] slack start end count
  lassign [measure $start $end] stages cell wire slowest slowest_stage launch capture text
  set skew [expr {($launch ne "" && $capture ne "") ? $capture - $launch : 0.0}]
  if {$capture eq ""} {
    set capture "-"
  } else {
    set capture [format %.1f $capture]
  }
  set data [expr {$cell + $wire}]
  if {[lindex $key 3] eq "setup" && $skew < -60.0} {
    set cause "clock skew"
  } elseif {$slowest >= 100.0} {
    set cause "weak or overloaded driver"
  } elseif {$data > 0 && $wire / $data > 0.3} {
    set cause "wire"
  } else {
    set cause "logic depth"
  }
  puts [format "group %7.1f ps %4d endpoints %s -> %s %s (%s): %d stages, cell %.0f ps, wire %.0f ps, slowest %.0f ps (%s), clock %s to %s ps: %s" \
    [expr {$slack * 1000}] $count [lindex $key 0] [lindex $key 1] [lindex $key 2] [lindex $key 3] $stages $cell $wire \
    $slowest $slowest_stage $launch $capture $cause]
  puts $report "== [format %.1f [expr {$slack * 1000}]] ps $start -> $end"
  puts $report $text
}
close $report

# clock-gate enables that a port reaches, and their slack
set count 0
foreach pin [get_pins -hierarchical */ENA] {
  set ports {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set name [get_full_name $start]
    if {![string match */* $name] && $name ni {clk ring_clk}} {
      regsub {\[[0-9]+\]$} $name {[*]} name
      if {$name ni $ports} {
        lappend ports $name
      }
    }
  }
  if {![llength $ports]} {
    continue
  }
  incr count
  set paths [find_timing_paths -to $pin -path_delay max]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
  puts "gate enable [get_full_name $pin] from [lsort $ports]: $slack ps"
}
puts "grade paths: $count clock-gate enables reached from a port"
