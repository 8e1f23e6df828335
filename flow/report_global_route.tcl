# timing from global-route parasitics, before detailed routing
set report $::env(REPORTS_DIR)/5_global_route.txt
set channel [open $report w]
puts $channel "global route, func, global-route parasitics"
close $channel
estimate_parasitics -global_routing
foreach corner {slow fast} {
  set channel [open $report a]
  puts $channel "\n$corner corner"
  close $channel
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
}
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_design_area >> $report
