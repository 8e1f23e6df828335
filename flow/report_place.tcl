source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# the sign-off constraints of func, with scan_en held at 0
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(WORK_HOME)/place_timing.txt
set channel [open $report w]
puts $channel "placed timing, func, ideal clocks, slow and fast corners, 5% derates, 26 ps setup and 8 ps hold uncertainty"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name macros_out -from [get_cells -filter "ref_name == fakeregfile_128x64" *]
group_path -name macros_in -to [get_cells -filter "ref_name == fakeregfile_128x64" *]
report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_design_area >> $report
exec cat $report
