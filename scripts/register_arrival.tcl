suppress_message STA 1212
foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# func constraints as sign-off reads them: parasitics, constraints, then parasitics again
set corner $::env(VIEW_CORNER)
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
set channel [open $::env(VIEW_WORK)/arrival_$corner.tsv w]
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
puts "register_arrival: $corner written"
