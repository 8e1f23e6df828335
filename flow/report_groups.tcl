# setup endpoints under REPORT_GROUPS_PS at the slow corner of a stage's database, grouped by
# launching and capturing register as make grade-paths groups sign-off's, with the flow's
# parasitics of that stage (REPORT_GROUPS_PARASITICS: placement or global_routing)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_GROUPS_DB)

# after the tree, the port budgets count from the built tree, as the flow reads them then
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
if {[string match 4_* $::env(REPORT_GROUPS_DB)] || [string match 5_* $::env(REPORT_GROUPS_DB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {[string match 4_* $::env(REPORT_GROUPS_DB)] || [string match 5_* $::env(REPORT_GROUPS_DB)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -$::env(REPORT_GROUPS_PARASITICS)

proc group_name {name} {
  regsub {/[^/]*$} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

set threshold $::env(REPORT_GROUPS_PS)
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold]
set groups {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[group_name $start] -> [group_name $end]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 $start $end]
  }
  lassign [dict get $groups $key] worst count first_start first_end
  if {$slack < $worst} {
    set worst $slack
    set first_start $start
    set first_end $end
  }
  dict set groups $key [list $worst [expr {$count + 1}] $first_start $first_end]
}
set rows {}
dict for {key value} $groups {
  lappend rows [concat [list $key] $value]
}
set report $::env(WORK_HOME)/groups_$::env(REPORT_GROUPS_DB).txt
set channel [open $report w]
puts $channel [format "report groups: %d setup endpoints under %s ps at slow in %d groups, %s parasitics" \
  [llength $paths] $threshold [dict size $groups] $::env(REPORT_GROUPS_PARASITICS)]
foreach row [lsort -real -index 1 $rows] {
  lassign $row key worst count start end
  puts $channel [format "group %7.1f ps %5d endpoints %s (worst %s to %s)" $worst $count $key $start $end]
}

# the worst path of the worst groups in full
set shown 0
foreach row [lsort -real -index 1 $rows] {
  if {$shown == $::env(REPORT_GROUPS_PATHS)} {
    break
  }
  lassign $row key worst count start end
  puts $channel "\n== $key"
  close $channel
  report_checks -from [get_pins $start] -to [get_pins $end] -path_delay max -scenes slow -fields {fanout cap slew input_pins} -digits 1 >> $report
  set channel [open $report a]
  incr shown
}
close $channel
puts [exec cat $report]
