# Plans hold buffers on the SI pins of the ring node's flip-flops nearest to the two SI pins at
# which run 7's ECO route stopped (DRT-1231), and none on those two pins' own nets, so that the
# router works beside them. Used by the ECO route trial in place of the planning step.
read_db $::env(RESULTS_DIR)/6_routed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set centres {}
set targets {}
set names {}
lappend names {u_ring_node.g_seed\[5\].seed\[5\]$_DFF_P_}
lappend names {u_ring_node.u_cfg_cdc.holding_seeds\[99\]$_DFF_P_}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_plant: no instance $name"
  }
  lappend centres [$inst getLocation]
  lappend targets [[$inst findITerm SI] getNet]
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match u_ring_node.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || $net in $targets} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [tcl::mathfunc::min {*}[lmap centre $centres {
    expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
  }]]
  lappend candidates [list $distance [$inst getName] $x $y]
}

set changes [open $::env(RESULTS_DIR)/eco_changes.txt w]
set index 0
foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$::env(ECO_TRIAL_PLANT) - 1}]] {
  lassign $candidate distance name x y
  puts $changes [list buffer eco_plant_$index BUFx2_ASAP7_75t_R [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] eco_plant_${index}_net $name/SI]
  puts "eco_plant: buffer $index on $name/SI, [format %.1f [expr {double($distance) / $dbu}]] um away"
  incr index
}
close $changes
