# tclsh tests/cases/bad_view_pin.tcl LEF PIN MICRONS OUTPUT writes a copy of a LEF abstract with
# one pin's shapes moved up by MICRONS.
lassign $argv lef pin offset output
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel

set inside 0
set moved 0
set result {}
foreach line $lines {
  if {[string trim $line] eq "PIN $pin"} {
    set inside 1
  } elseif {[string trim $line] eq "END $pin"} {
    set inside 0
  }
  if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent xl yl xh yh]} {
    set line [format "%sRECT  %s %.3f %s %.3f ;" $indent $xl [expr {$yl + $offset}] $xh [expr {$yh + $offset}]]
    incr moved
  }
  lappend result $line
}
if {!$moved} {
  error "bad_view_pin: pin $pin of $lef has no shape"
}

set channel [open $output w]
puts -nonewline $channel [join $result \n]
close $channel
puts "bad_view_pin: $moved shapes of $pin moved by $offset um"
