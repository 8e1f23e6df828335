set failures 0
proc fail {message} {
  global failures
  puts "FAIL fingerprint $message"
  incr failures
}

proc sha256 {text} {
  return [lindex [exec sha256sum << $text] 0]
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Rows are keyed by their y and hold the records of the cells placed on them, sorted by name.
# Cells off every row (the macros) get a line of their own.
proc fingerprint {block} {
  if {[$block getDbUnitsPerMicron] != 1000} {
    error "the database has [$block getDbUnitsPerMicron] units a micron, and the records are written for 1000"
  }
  set rows [dict create]
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [um [$box yMin]]
    dict lappend spans $y [list [$box xMin] [$box xMax]]
    dict lappend rows $y [$row getName]
  }
  set records [dict create]
  set outside [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set record "[$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]"
    set key [um $y]
    set placed [expr {[$inst isPlaced] && [dict exists $spans $key]}]
    if {$placed} {
      set placed 0
      set right [expr {$x + [[$inst getMaster] getWidth]}]
      foreach span [dict get $spans $key] {
        if {$x >= [lindex $span 0] && $right <= [lindex $span 1]} {
          set placed 1
        }
      }
    }
    if {$placed} {
      dict lappend records $key $record
    } else {
      dict set outside [$inst getName] $record
    }
  }
  set result [dict create rows {} outside $outside records {} names $rows]
  foreach y [lsort -real [dict keys $rows]] {
    set sorted {}
    if {[dict exists $records $y]} {
      set sorted [lsort [dict get $records $y]]
    }
    dict set result rows $y [list [llength $sorted] [sha256 [join $sorted \n]]]
    dict set result records $y $sorted
  }
  return $result
}

proc data_lines {print} {
  set lines {}
  dict for {y row} [dict get $print rows] {
    lappend lines "row $y [join $row " "]"
  }
  foreach name [lsort [dict keys [dict get $print outside]]] {
    lappend lines "outside [dict get $print outside $name]"
  }
  return $lines
}

proc instance_count {print} {
  set count [dict size [dict get $print outside]]
  dict for {y row} [dict get $print rows] {
    incr count [lindex $row 0]
  }
  return $count
}

# tool versions
proc versions {} {
  set openroad [string trim [exec openroad -version]]
  set yosys [string trim [exec yosys -V]]
  set flow $::env(FLOW_HOME)
  if {![catch {exec git -C $flow rev-parse --is-inside-work-tree} inside] && $inside eq "true"} {
    set describe [exec git -C $flow describe --always --tags --dirty]
    set commit [exec git -C $flow rev-parse HEAD]
    set flow_line "$flow git $describe $commit"
  } else {
    set scripts [lindex [exec sh -c {cd "$1" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum} sh $flow/scripts] 0]
    set flow_line "$flow scripts $scripts"
  }
  return [list openroad $openroad yosys $yosys flow $flow_line]
}

if {[info exists ::env(FINGERPRINT_WRITE)]} {
  file delete $::env(FINGERPRINT_WRITE)
}
set database $::env(FINGERPRINT_DB)
if {![file exists $database]} {
  fail "database $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set print [fingerprint $block]
set lines [data_lines $print]
set total [sha256 [join $lines \n]]
set count [instance_count $print]
if {[catch versions tools]} {
  fail "tool versions cannot be read: $tools"
  exit 1
}

# write
if {[info exists ::env(FINGERPRINT_WRITE)]} {
  set stream [open $::env(FINGERPRINT_WRITE).part w]
  puts $stream "# written by scripts/base_fingerprint.tcl from [file tail $database]"
  dict for {tool version} $tools {
    puts $stream "# $tool $version"
  }
  puts $stream "# row y_um instances sha256, outside name master x_um y_um orientation"
  puts $stream [join $lines \n]
  puts $stream "total $count $total"
  close $stream
  file rename -force $::env(FINGERPRINT_WRITE).part $::env(FINGERPRINT_WRITE)
  puts "fingerprint: [dict size [dict get $print rows]] rows, [dict size [dict get $print outside]] instances outside rows, $count instances in all"
  exit 0
}

# compare
set committed $::env(FINGERPRINT_COMPARE)
if {![file exists $committed]} {
  fail "$committed is missing"
  exit 1
}
set stream [open $committed]
set text [read $stream]
close $stream
set rows [dict create]
set outside [dict create]
set committed_tools [dict create]
set committed_total ""
set number 0
foreach line [split [string trimright $text \n] \n] {
  incr number
  if {[regexp {^# (openroad|yosys|flow) (.*)$} $line -> tool version]} {
    dict set committed_tools $tool $version
  } elseif {[string match "#*" $line]} {
    continue
  } elseif {[regexp {^row (\S+) (\d+) ([0-9a-f]{64})$} $line -> y instances sha]} {
    dict set rows $y [list $instances $sha]
  } elseif {[regexp {^outside ((\S+) \S+ \S+ \S+ \S+)$} $line -> record name]} {
    dict set outside $name $record
  } elseif {[regexp {^total (\d+) ([0-9a-f]{64})$} $line -> committed_count committed_total]} {
    continue
  } else {
    fail "[file tail $committed] line $number is not understood: $line"
  }
}
if {$committed_total eq ""} {
  fail "[file tail $committed] has no total line"
}

# The placement alone must match, so a tool version that differs is only a warning.
dict for {tool version} $tools {
  if {![dict exists $committed_tools $tool]} {
    fail "[file tail $committed] names no $tool version"
  } elseif {[dict get $committed_tools $tool] ne $version} {
    puts "WARNING fingerprint $tool differs: [dict get $committed_tools $tool] in [file tail $committed], $version here"
  }
}

# A database of the committed fingerprint, when given, names the instances that differ.
set reference ""
if {[info exists ::env(FINGERPRINT_REFERENCE)]} {
  set other [odb::dbDatabase_create]
  odb::read_db $other $::env(FINGERPRINT_REFERENCE)
  set reference [fingerprint [[$other getChip] getBlock]]
  if {[sha256 [join [data_lines $reference] \n]] ne $committed_total} {
    puts "WARNING fingerprint [file tail $::env(FINGERPRINT_REFERENCE)] does not match [file tail $committed], so instances are not named"
    set reference ""
  }
}

# rows
set differing_rows 0
foreach y [lsort -real -unique [concat [dict keys $rows] [dict keys [dict get $print rows]]]] {
  if {![dict exists $rows $y]} {
    fail "row $y is not in [file tail $committed]"
    incr differing_rows
    continue
  }
  if {![dict exists $print rows $y]} {
    fail "row $y of [file tail $committed] is missing here"
    incr differing_rows
    continue
  }
  lassign [dict get $rows $y] committed_instances committed_sha
  lassign [dict get $print rows $y] instances sha
  if {$sha eq $committed_sha} {
    continue
  }
  incr differing_rows
  fail "row $y ([lsort -dictionary [dict get $print names $y]]): $committed_instances instances in [file tail $committed], $instances here, and they differ"
  if {$reference eq ""} {
    continue
  }
  set before [dict create]
  foreach record [dict get $reference records $y] {
    regexp {^(\S+) (.*)$} $record -> name place
    dict set before $name $place
  }
  set after [dict create]
  foreach record [dict get $print records $y] {
    regexp {^(\S+) (.*)$} $record -> name place
    dict set after $name $place
  }
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "nothing"}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : "nothing"}]
    if {$old ne $new} {
      fail "instance $name: $old in [file tail $committed], $new here"
    }
  }
}

# instances outside rows
set differing_outside 0
foreach name [lsort -unique [concat [dict keys $outside] [dict keys [dict get $print outside]]]] {
  set old nothing
  set new nothing
  if {[dict exists $outside $name]} {
    regexp {^\S+ (.*)$} [dict get $outside $name] -> old
  }
  if {[dict exists $print outside $name]} {
    regexp {^\S+ (.*)$} [dict get $print outside $name] -> new
  }
  if {$old ne $new} {
    fail "instance $name outside rows: $old in [file tail $committed], $new here"
    incr differing_outside
  }
}

if {$total ne $committed_total} {
  fail "total $total, [file tail $committed] has $committed_total"
}
if {$failures > 0} {
  puts "FAIL fingerprint: $differing_rows of [dict size $rows] rows and $differing_outside instances outside rows differ from [file tail $committed]"
  exit 1
}
puts "fingerprint: [file tail $database] matches [file tail $committed], [dict size $rows] rows and $count instances"
