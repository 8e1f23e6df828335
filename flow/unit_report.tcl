source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# cells by unit, from the top-level instance that holds each cell; copies of a unit
# (lanes, memory wrappers) are summed
set cells [dict create]
set copies [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set unit top
  set copy top
  if {[regexp {^([^/]+)/} $name -> copy]} {
    regsub -all {\[\d+\]} $copy {} unit
  }
  dict incr cells $unit
  dict set copies $unit $copy 1
}

set total 0
puts [format "%-20s %6s %7s" unit copies cells]
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-20s %6d %7d" $unit [dict size [dict get $copies $unit]] [dict get $cells $unit]]
  incr total [dict get $cells $unit]
}
puts [format "%-20s %6s %7d" total {} $total]
