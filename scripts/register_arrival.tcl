suppress_message STA 1212
foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# the mode's constraints as sign-off reads them: parasitics, constraints, then parasitics again
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
read_spef $::env(VIEW_SPEF)
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Early and late arrival of the rising edge at every rising-edge register of each clock.
# Macros are left out, as they are from the mean that the port budgets count from. The
# block has no falling-edge register, and its two lockup latches move the mean by well
# under 0.1 ps, so latches are left out too.
set channel [open $::env(VIEW_WORK)/arrival_${mode}_$corner.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $name] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_memory]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $channel [join [list $name [get_full_name $pin] $early $late] \t]
  }
}
close $channel

# data pins of each clock's registers, for the mode files that name them by query
set channel [open $::env(VIEW_WORK)/data_pins_${mode}_$corner.tsv w]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -edge_triggered -data_pins] {
    puts $channel [join [list [get_name $clock] [get_full_name $pin]] \t]
  }
}
close $channel
puts "register_arrival: $mode $corner written"
