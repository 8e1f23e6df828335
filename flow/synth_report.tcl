source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# cell counts of the synthesized netlist
set total 0
set buffers 0
set flops 0
set gates 0
set slvt 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  incr total
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {^ICG} $name]} {
    incr gates
  }
  if {[regexp {_SL$} $name]} {
    incr slvt
  }
}
puts [format "synthesized cells       %6d" $total]
puts [format "without buffers         %6d" [expr {$total - $buffers}]]
puts [format "flip-flops              %6d" $flops]
puts [format "clock gates             %6d" $gates]
puts [format "SLVT cells              %6d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($total, 1)}]]
puts [format "cell and macro area um2 %9.1f" $area]
