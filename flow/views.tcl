source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_final.odb

# One corner a session, so that each view holds only its own corner's delays.
set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}

# The view's constraints have no set_driving_cell, since a timing model would count the
# driver into every arc.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS)/are_slice.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name are_slice_$corner $::env(VIEWS)/are_slice_$corner.lib

# corner-free views, written once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/are_slice.lef
  write_verilog $::env(VIEWS)/are_slice.v -remove_cells [find_physical_only_masters]
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(VIEWS)/are_slice.spef
}
