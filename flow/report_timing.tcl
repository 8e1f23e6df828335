source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# one mode a session, constraints as sign-off reads them, extracted parasitics at both corners
set mode $::env(REPORT_MODE)
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
# func at the grade that the flow closes (SDC_FILE), shift from its own file
if {$mode eq "func"} {
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc [file dirname $::env(SDC_FILE)]/are_slice.$mode.sdc
}
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set report $::env(WORK_HOME)/final_timing_$mode.txt
set channel [open $report w]
puts $channel "final layout, $mode, extracted parasitics, slow and fast corners"
close $channel
foreach corner {slow fast} {
  set channel [open $report a]
  puts $channel "\n$corner corner"
  close $channel
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
}
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -digits 1 -fields {fanout cap slew} >> $report
report_checks -path_delay min -scenes fast -digits 1 -fields {fanout cap slew} >> $report
report_design_area >> $report
exec cat $report
