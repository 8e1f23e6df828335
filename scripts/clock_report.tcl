set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(CLOCK_REPORT_MODE)
set database $::env(CLOCK_REPORT_DB)
set rows_file $::env(CLOCK_REPORT_ROWS)
set failures {}
set rows {}

# The limits may be tightened from the environment, never loosened.
set insertion_limit 350.0
set slvt_limit 25.0
foreach {name variable} {CLOCK_REPORT_INSERTION_PS insertion_limit CLOCK_REPORT_SLVT_PCT slvt_limit} {
  if {[info exists ::env($name)]} {
    if {$::env($name) > [set $variable]} {
      puts "clock report: $name=$::env($name) is looser than [set $variable], ignored"
    } else {
      set $variable $::env($name)
    }
  }
}

proc row {section mode corner figure limit status} {
  lappend ::rows [join [list $section $mode $corner $figure $limit $status] "\t"]
}

proc finish {} {
  set channel [open $::rows_file w]
  foreach line $::rows {
    puts $channel "row\t$line"
  }
  foreach reason $::failures {
    puts $channel "fail\t$reason"
  }
  puts $channel "complete\t$::mode"
  close $channel
  exit 0
}

# database and corners
if {![file exists $database]} {
  lappend failures "database $database is missing"
  finish
}
if {![info exists ::env(CORNERS)] || [lsort $::env(CORNERS)] ne {fast slow}} {
  lappend failures "the corners are not slow and fast"
  finish
}
foreach corner {slow fast} {
  set key [string toupper $corner]_LIB_FILES
  if {![info exists ::env($key)] || [llength $::env($key)] == 0} {
    lappend failures "no Liberty files for the $corner corner"
    finish
  }
  foreach library $::env($key) {
    if {![file exists $library]} {
      lappend failures "Liberty file $library is missing"
      finish
    }
  }
}
if {[file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $database
set block [ord::get_db_block]

# A database before clock tree synthesis has no tree buffers, so its clocks stay ideal.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
set built [expr {$tree_buffers > 0}]
puts "clock report: $database, mode $mode, [expr {$built ? "$tree_buffers tree buffers, propagated clocks" : "no clock tree, ideal clocks"}]"

# constraints, as sign-off reads them
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set sdc $root/constraints/are_slice.$mode.sdc
set key CLOCK_REPORT_SDC_[string toupper $mode]
if {[info exists ::env($key)]} {
  set sdc [file normalize $::env($key)]
}
if {![file exists $sdc]} {
  lappend failures "$mode constraints $sdc are missing"
  finish
}
if {$built} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts $messages
if {$code || [regexp {not found} $messages]} {
  lappend failures "$mode constraints did not read cleanly: $message"
  finish
}

# parasitics
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  foreach corner {slow fast} {
    set spef [string map [list \{corner\} $corner \{CORNER\} [dict get {slow SS fast FF} $corner]] $::env(CLOCK_REPORT_SPEF)]
    if {![file exists $spef]} {
      lappend failures "parasitics $spef are missing"
      finish
    }
    read_spef -corner $corner $spef
  }
  set parasitics "read from $::env(CLOCK_REPORT_SPEF)"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock report: parasitics $parasitics"
if {$built} {
  set_propagated_clock [all_clocks]
}
sta::worst_slack_cmd max

# clock tree pins and the limit on their slew
# The outputs of the tree's dummy loads (clkload) drive no net and are left out.
set clock_pins {}
set clock_nets {}
set open_outputs 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    incr open_outputs
    continue
  }
  lappend clock_pins $pin
  dict set clock_nets [get_full_name $net] $net
}
set sdc_written [file join [file dirname $rows_file] $mode.written.sdc]
write_sdc $sdc_written
set channel [open $sdc_written]
set sdc_limit ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_max_transition .*-clock_path} $line] && [regexp {([0-9.]+) \[get_clocks} $line -> value]} {
    set sdc_limit [expr {$sdc_limit eq "" ? $value : min($sdc_limit, $value)}]
  }
}
close $channel
if {$sdc_limit ne ""} {
  set limit_source "SDC set_max_transition -clock_path $sdc_limit ps"
} else {
  set limit_source "Liberty max_transition"
}
puts "clock report: [llength $clock_pins] clock tree pins on [dict size $clock_nets] nets ($open_outputs unconnected outputs left out), limit from $limit_source"

# The macros' Liberty gives only default_max_transition, which the timer leaves off
# their input pins, so it is read from the file of the corner.
proc library_default {corner cell} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $library] ne "$cell.lib"} continue
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
      return ""
    }
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
      set scale 1000.0
    }
    return [expr {$value * $scale}]
  }
  return ""
}

# slew at each corner, with the limit that the timer applies to each pin
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}
foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]] {
  if {[get_property $pin lib_pin_name] in {rclk wclk}} {
    dict set sink_pins [get_full_name $pin] 1
  }
}
foreach corner [expr {$built ? {slow fast} : {}}] {
  set checked {}
  dict for {name net} $clock_nets {
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -scenes $corner -verbose -max_count 100000
    set report [sta::redirect_string_end]
    foreach {all pin limit slew} [regexp -all -inline {Pin (\S+) \S+ \(corner \S+\)\s+max slew\s+(-?[0-9.]+)\s+slew\s+(-?[0-9.]+)} $report] {
      dict set checked $pin [list $limit $slew]
    }
  }
  set scene [list [sta::find_scene $corner]]
  set worst_slew 0.0
  set worst_pin ""
  set worst_sink_slew 0.0
  set worst_sink ""
  set worst_margin ""
  set margin_pin ""
  set over {}
  set unchecked {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 3])}]
      }
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {[dict exists $sink_pins $name] && $slew > $worst_sink_slew} {
      set worst_sink_slew $slew
      set worst_sink $name
    }
    if {[dict exists $checked $name]} {
      set limit [lindex [dict get $checked $name] 0]
    } else {
      set limit [library_default $corner [get_property [get_cells -of_objects $pin] ref_name]]
      if {$limit eq ""} {
        lappend unchecked $name
        continue
      }
    }
    if {$sdc_limit ne ""} {
      set limit [expr {min($limit, $sdc_limit)}]
    }
    if {$worst_margin eq "" || $limit - $slew < $worst_margin} {
      set worst_margin [expr {$limit - $slew}]
      set margin_pin "$name ([format %.1f $slew] against [format %.1f $limit])"
    }
    if {$slew > $limit} {
      lappend over $name
    }
  }
  if {$worst_margin eq ""} {
    lappend failures "no clock pin has a slew limit in $mode at $corner"
    continue
  }
  puts "clock report: $mode $corner worst slew [format %.1f $worst_slew] ps at $worst_pin"
  puts "clock report: $mode $corner worst slew at a register or macro clock pin [format %.1f $worst_sink_slew] ps at $worst_sink"
  puts "clock report: $mode $corner least margin [format %.1f $worst_margin] ps at $margin_pin"
  foreach name $unchecked {
    puts "clock report: $mode $corner no slew limit at $name"
  }
  if {[llength $unchecked]} {
    lappend failures "[llength $unchecked] clock pins without a slew limit in $mode at $corner"
  }
  foreach name [lrange $over 0 9] {
    puts "clock report: $mode $corner slew over the limit at $name"
  }
  set status [expr {[llength $over] ? "FAIL" : "pass"}]
  if {[llength $over]} {
    lappend failures "[llength $over] clock pins over the slew limit in $mode at $corner"
  }
  row "clock slew, worst (ps)" $mode $corner [format %.1f $worst_slew] "$limit_source, least margin [format %.1f $worst_margin]" $status
}

# The timer checks no slew on an ideal clock network.
if {!$built} {
  lappend failures "clock slew not measured in $mode: no clock tree, ideal clocks"
  foreach corner {slow fast} {
    row "clock slew, worst (ps)" $mode $corner "not measured (ideal)" $limit_source FAIL
  }
}

# SLVT share of the placed standard cells
if {$mode eq "func"} {
  set counts [dict create logic 0 logic_slvt 0 tap 0 tap_slvt 0 fill 0 fill_slvt 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
      set kind fill
    } else {
      set kind logic
    }
    dict incr counts $kind
    if {[string match *_SL $name]} {
      dict incr counts ${kind}_slvt
    }
  }
  set logic [dict get $counts logic]
  set slvt [dict get $counts logic_slvt]
  set all [expr {$logic + [dict get $counts tap] + [dict get $counts fill]}]
  set all_slvt [expr {$slvt + [dict get $counts tap_slvt] + [dict get $counts fill_slvt]}]
  puts "clock report: cells $logic ($slvt SLVT), taps [dict get $counts tap] ([dict get $counts tap_slvt] SLVT), fill and decap [dict get $counts fill] ([dict get $counts fill_slvt] SLVT)"
  if {$logic == 0} {
    lappend failures "no placed standard cells"
    row "SLVT share (%)" all - - "$slvt_limit" FAIL
  } else {
    set share [expr {100.0 * $slvt / $logic}]
    set status [expr {$share > $slvt_limit ? "FAIL" : "pass"}]
    if {$share > $slvt_limit} {
      lappend failures "SLVT share [format %.2f $share]% over $slvt_limit%"
    }
    # Taps and fill are counted apart and left out of the share, which is the stricter count.
    row "SLVT share (%), taps and fill left out" all - "[format %.2f $share] ($slvt of $logic)" $slvt_limit $status
    row "SLVT share (%), taps and fill counted" all - "[format %.2f [expr {100.0 * $all_slvt / $all}]] ($all_slvt of $all)" - info
  }
}

# insertion delay at the slow corner
proc latency {pin clock corner} {
  set found ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> scene name kind]} continue
        if {$scene ne $corner || $name ne $clock} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || $time > $found} {
          set found $time
        }
      }
      $paths finish
    }
  }
  return $found
}

proc sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]] {
    set names [lmap object [get_property $pin clocks] {get_name $object}]
    if {[get_property $pin lib_pin_name] in {rclk wclk} && $clock in $names} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return $pins
}

if {$mode eq "func"} {
  set macro_pins 0
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} {
      incr macro_pins
    }
  }
  if {$macro_pins != 16} {
    lappend failures "$macro_pins macro clock pins found, not 16"
  }

  if {!$built} {
    lappend failures "insertion delay not measured: no clock tree, ideal clocks"
    row "insertion delay clk, min / mean / max (ps)" func slow "not measured (ideal)" $insertion_limit FAIL
    row "insertion delay ring_clk, min / mean / max (ps)" func slow "not measured (ideal)" - report
    finish
  }

  # The 5% derates are taken off for the figure, since they margin the checks and not the tree.
  set derated {}
  foreach clock {clk ring_clk} {
    dict for {name pin} [sinks $clock] {
      dict set derated $clock $name [latency $pin $clock slow]
    }
  }
  unset_timing_derate
  sta::worst_slack_cmd max
  foreach clock {clk ring_clk} {
    set pins [sinks $clock]
    set times {}
    set missing 0
    dict for {name pin} $pins {
      set time [latency $pin $clock slow]
      if {$time eq ""} {
        incr missing
        continue
      }
      lappend times [list $name $time]
    }
    if {![llength $times]} {
      lappend failures "no insertion delay found for $clock"
      row "insertion delay $clock (ps)" func slow - - FAIL
      continue
    }
    set values [lmap entry $times {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set late [tcl::mathfunc::max {*}[lmap {name time} [dict get $derated $clock] {expr {$time eq "" ? 0 : $time}}]]
    puts "clock report: $clock insertion at slow over [llength $values] pins: min [format %.1f $low] max [format %.1f $high] mean [format %.1f $mean] ps, [format %.1f $late] ps with the late derate"
    foreach entry [lrange [lsort -real -decreasing -index 1 $times] 0 4] {
      puts "clock report: $clock latest [lindex $entry 0] [format %.1f [lindex $entry 1]] ps"
    }
    if {$missing} {
      lappend failures "$missing $clock clock pins have no arrival"
    }
    set figure "[format %.1f $low] / [format %.1f $mean] / [format %.1f $high]"
    if {$clock ne "clk"} {
      row "insertion delay $clock, min / mean / max (ps)" func slow $figure - report
    } elseif {$high > $insertion_limit} {
      lappend failures "clk insertion delay [format %.1f $high] ps over $insertion_limit ps"
      row "insertion delay clk, min / mean / max (ps)" func slow $figure $insertion_limit FAIL
    } else {
      row "insertion delay clk, min / mean / max (ps)" func slow $figure $insertion_limit pass
    }
  }
}

finish
