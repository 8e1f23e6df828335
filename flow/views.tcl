source $::env(SCRIPTS_DIR)/util.tcl
suppress_message STA 1212

# One corner a session. With several loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The model's constraints are the hand-off SDC without set_driving_cell, since write_timing_model
# would count the driver into every arc. It also sets the derates aside, so the Liberty views
# hold no on-chip variation, and it writes only the late clock-to-output of each output, so hold
# at the top reads optimistic there.
read_sdc $::env(VIEW_WORK)/are_slice_model.sdc
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name are_slice_$corner -cell_name are_slice $::env(VIEWS)/are_slice_$corner.lib
file copy -force $::env(VIEW_SPEF) $::env(VIEWS)/are_slice_$corner.spef

# corner-free views, written with the slow corner
# The netlist serves timing and simulation: physical-only cells (taps, fill, decaps) and the
# supply connections are left out, so it is not the netlist for LVS.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/are_slice.lef
  write_verilog $::env(VIEWS)/are_slice.v -remove_cells [find_physical_only_masters]
}
puts "views: $corner written"
