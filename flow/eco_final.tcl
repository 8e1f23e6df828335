# ECO on the routed database, third step: writes the final constraints, DEF, netlist and
# parasitics from the changed database and reports its slack and slew at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_routed.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  puts "eco: after, $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
foreach corner {slow fast} {
  report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 1
}
