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
# hold no on-chip variation, and it writes only the late clock-to-output of each output, from its
# latest path.
read_sdc $::env(VIEW_WORK)/are_slice_model.sdc
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name are_slice_$corner -cell_name are_slice $::env(VIEWS)/are_slice_$corner.lib
file copy -force $::env(VIEW_SPEF) $::env(VIEWS)/are_slice_$corner.spef

# Early library, written by scripts/write_early_liberty.tcl: the earliest arrival and transition
# at each output under the min analysis, with each load of the late tables on the port, and the
# early capacitance of every port, with the derates off as for the late view. The SPEF is read
# again after each set_load, because the timer keeps the reduced net models it has made and a new
# load would not reach them.
set channel [open $::env(VIEWS)/are_slice_$corner.lib]
set loads {}
foreach {- axis} [regexp -all -inline {index_1\("([^"]*)"\)} [read $channel]] {
  lappend loads {*}[split [string map {" " ""} $axis] ,]
}
close $channel
unset_timing_derate
set_load -pin_load 0 [all_outputs]
set channel [open $::env(VIEW_WORK)/early_$corner.tsv w]
set scene [sta::cmd_scene]
set block [ord::get_db_block]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set net [get_nets -quiet [[[$block findBTerm $name] getNet] getName]]
  if {[llength $net] != 1} {
    error "views: no net found for port $name"
  }
  puts $channel [join [list capacitance $name [format %.4f [expr {[sta::Net_capacitance $net $scene min] * 1e15}]]] \t]
}
foreach load [lsort -unique -real $loads] {
  set_load -pin_load $load [all_outputs]
  read_spef $::env(VIEW_SPEF)
  foreach rf {rise fall} {
    foreach end [find_timing_paths -path_delay min -${rf}_to [all_outputs] -group_path_count 100000000 -endpoint_path_count 1] {
      set port [get_property $end endpoint]
      set path [sta::vertex_worst_arrival_path_rf [$end vertex] $rf min]
      puts $channel [join [list arc [get_full_name $port] $load $rf [format %.5f [expr {[$path arrival] * 1e12}]] \
        [format %.5f [get_property $port slew_min_$rf]]] \t]
    }
  }
}
close $channel

# corner-free views, written with the slow corner
# The netlist serves timing and simulation: physical-only cells (taps, fill, decaps) and the
# supply connections are left out, so it is not the netlist for LVS.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/are_slice.lef
  write_verilog $::env(VIEWS)/are_slice.v -remove_cells [find_physical_only_masters]
}
puts "views: $corner written"
