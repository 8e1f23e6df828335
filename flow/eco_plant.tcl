# Plans hold buffers on the SI pins of ring_clk flip-flops in the ring node, each placed on its
# flip-flop, as run 7's ECO route stopped on two such pins (DRT-1231). Used only by the ECO
# route trial, in place of the planning step.
read_db $::env(RESULTS_DIR)/6_routed.odb
set block [ord::get_db_block]
set count $::env(ECO_TRIAL_PLANT)

set names {}
foreach name {u_ring_node.g_seed\[5\].seed\[5\]$_DFF_P_ u_ring_node.u_cfg_cdc.holding_seeds\[99\]$_DFF_P_} {
  if {[$block findInst $name] ne "NULL"} {
    lappend names $name
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[llength $names] >= $count} break
  set name [$inst getName]
  if {[string match u_ring_node.* $name] && [string match SDFH* [[$inst getMaster] getName]] && $name ni $names} {
    lappend names $name
  }
}

set dbu [$block getDbUnitsPerMicron]
set changes [open $::env(RESULTS_DIR)/eco_changes.txt w]
set index 0
foreach name [lrange $names 0 [expr {$count - 1}]] {
  set inst [$block findInst $name]
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "eco_plant: $name/SI is not connected"
  }
  lassign [$inst getLocation] x y
  puts $changes [list buffer eco_plant_$index BUFx2_ASAP7_75t_R [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] eco_plant_${index}_net $name/SI]
  incr index
}
close $changes
puts "eco_plant: $index buffers planned beside ring_clk SI pins"
