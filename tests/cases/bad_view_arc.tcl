# tclsh tests/cases/bad_view_arc.tcl LIBERTY PIN OUTPUT writes a copy of a Liberty view without
# the timing groups of one pin.
lassign $argv liberty pin output
set channel [open $liberty]
set lines [split [read $channel] \n]
close $channel

set kept {}
set depth 0
set inside 0
set dropping 0
set removed 0
foreach line $lines {
  set opened [regexp -all \{ $line]
  set closed [regexp -all \} $line]
  if {!$inside && [string trim $line] eq "pin(\"$pin\") \{"} {
    set inside 1
    set depth 0
  }
  if {$inside && $depth == 1 && [string trim $line] eq "timing() \{"} {
    set dropping 1
    incr removed
  }
  if {!$dropping} {
    lappend kept $line
  }
  if {$inside} {
    incr depth [expr {$opened - $closed}]
    if {$dropping && $depth == 1} {
      set dropping 0
    }
    if {$depth == 0} {
      set inside 0
    }
  }
}
if {!$removed} {
  error "bad_view_arc: pin $pin of $liberty has no timing group"
}

set channel [open $output w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "bad_view_arc: $removed timing groups of $pin removed"
