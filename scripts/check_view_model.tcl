# sta scripts/check_view_model.tcl, with VIEWS, VIEW_WORK, VIEW_CORNER, VIEW_LIBRARIES,
# VIEW_LIBERTY (the corner's view unless a case names another), VIEW_EARLY_LIBERTY (empty, or the
# library read with -min beside VIEW_LIBERTY read with -max), VIEW_HARNESS, VIEW_MODEL_SDC (the
# hand-off SDC of the grade whose sign-off is compared), SIGNOFF_TIMING and
# VIEW_TOLERANCE_PS, and VIEW_EARLY_TOLERANCE_PS for hold at the outputs with an early view
set corner $::env(VIEW_CORNER)
set early_liberty $::env(VIEW_EARLY_LIBERTY)
set tolerance $::env(VIEW_TOLERANCE_PS)
set share $::env(VIEW_TOLERANCE_SPAN)
set failed 0
proc fail {message} {
  global failed
  puts "FAIL $message"
  incr failed
}

# the block as one cell of a top, beside the cells that drive its inputs
foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}
if {$early_liberty eq ""} {
  read_liberty $::env(VIEW_LIBERTY)
} else {
  read_liberty -max $::env(VIEW_LIBERTY)
  read_liberty -min $early_liberty
}
read_verilog $::env(VIEW_HARNESS)
link_design are_slice_harness

# The neighbours' budgets are the hand-off SDC's, counted from the arrival of the register that
# sign-off counts them from at this corner, early and late as the plain session measured it. The top keeps the block's two
# global derates, which reach the view's delay arcs. The macro derates act inside the block only.
set reference {}
set channel [open $::env(VIEW_WORK)/reference_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] clock early late
  dict set reference $clock [list $early $late]
}
close $channel
set channel [open $::env(VIEW_MODEL_SDC)]
set lines [split [read $channel] \n]
close $channel
set constraints {}
foreach line $lines {
  if {[string match *fakeregfile* $line]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) -clock (\S+) -reference_pin \[get_pins \{[^\}]*\}\] -(max|min) (\S+) (.*)$} \
         $line -> command clock side delay ports]} {
    lassign [dict get $reference $clock] early late
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
    } else {
      set delay [expr {$delay - ($side eq "max" ? $late : $early)}]
    }
    set line "$command -clock $clock -$side $delay $ports"
  }
  lappend constraints $line
}
set stem [file rootname [file tail $::env(VIEW_LIBERTY)]]
if {$early_liberty ne ""} {
  append stem _min_[file rootname [file tail $early_liberty]]
}
set harness_sdc $::env(VIEW_WORK)/harness_$stem.sdc
set channel [open $harness_sdc w]
puts $channel [join $constraints \n]
close $channel
read_sdc $harness_sdc
set_operating_conditions -analysis_type on_chip_variation

# boundary slacks: checks at the block's input pins, and its output ports
proc slacks {side} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    regsub {^u_block/} $pin {} port
    dict set found $port [get_property $end slack]
  }
  return $found
}

# The ports' slacks at sign-off, as check_view_timing.tcl gathered them. The top's derates do
# not reach the view's setup and hold values, and a late view alone holds only the late
# clock-to-output, so each port may differ from sign-off by the fixed part of the tolerance and a
# share of its path's span inside the block. With an early view, an output's hold is compared
# with sign-off's own slack, from the earliest path, also where the latest path starts elsewhere.
set reference {}
set channel [open $::env(VIEW_WORK)/ports_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] side port slack span source earliest
  dict set reference $side $port [list $slack $span $source $earliest]
}
close $channel

set inputs {}
foreach port [all_inputs] {
  dict set inputs [get_full_name $port] 1
}
set channel [open $::env(VIEW_WORK)/check_model_$stem.tsv w]
set notes 0
foreach {side check} {max setup min hold} {
  set here [slacks $side]
  set worst {input {0.0 -} output {0.0 -} single {0.0 -}}
  dict for {port values} [dict get $reference $side] {
    lassign $values expected span source earliest
    set kind [expr {[dict exists $inputs $port] ? "input" : "output"}]
    if {$early_liberty ne "" && $source eq "latest"} {
      lassign $earliest expected - span
      set source signoff
    }
    if {![dict exists $here $port]} {
      fail "$check $corner $port has a slack at sign-off and none at the boundary of the view"
      continue
    }
    set slack [dict get $here $port]
    set difference [expr {$slack - $expected}]
    set allowed [expr {$tolerance + $share * $span}]
    if {$early_liberty ne "" && $side eq "min" && $kind eq "output"} {
      set allowed $::env(VIEW_EARLY_TOLERANCE_PS)
    }
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $port $allowed]
    }
    if {$kind eq "output" && $source ne "latest" && $difference > [lindex [dict get $worst single] 0]} {
      dict set worst single [list $difference $port]
    }
    if {abs($difference) > $allowed} {
      fail [format "%s %s %s %.2f ps at the boundary of the view, %.2f ps at sign-off, %.2f ps allowed" \
        $check $corner $port $slack $expected $allowed]
    }
    puts $channel [join [list $side $port $slack $expected $allowed $source] \t]
    if {$source eq "latest"} {
      lassign $earliest earliest_slack start
      incr notes
      puts [format "NOTE %s %s %s: %.2f ps at the boundary of the view against %.2f ps at sign-off, whose earliest path starts at %s. The view holds the latest path only, so hold at the top is optimistic here by %.2f ps." \
        $check $corner $port $slack $earliest_slack $start [expr {$slack - $earliest_slack}]]
    }
  }
  foreach kind {input output} {
    lassign [dict get $worst $kind] difference port allowed
    puts [format "%s %s: %d ports, worst %s difference %+.2f ps at %s (%.1f ps allowed)" $check $corner \
      [dict size [dict get $reference $side]] $kind $difference $port $allowed]
  }
  lassign [dict get $worst single] difference port
  if {$side eq "min" && $early_liberty eq "" && $difference > 0.0} {
    incr notes
    puts [format "NOTE hold %s outputs: each clock-to-output arc of the view is the late one, so hold at the top is optimistic by up to %.2f ps (%s) where the earliest and latest paths start at one register." \
      $corner $difference $port]
  }
}
close $channel

if {$failed} {
  puts "check_view_model: $corner failed"
  exit 1
}
set passed "check_view_model: $corner passed within $tolerance ps and [expr {round($share * 100)}]% of each span"
if {$early_liberty ne ""} {
  append passed ", with hold at the outputs from [file tail $early_liberty] within $::env(VIEW_EARLY_TOLERANCE_PS) ps"
}
if {$notes} {
  append passed ", with $notes notes on output hold"
}
puts $passed
