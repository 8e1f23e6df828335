# Derives a floorplan with two planted faults from a placed database: bank 2 turned to MY,
# so that its pins face bank 3 instead of its lanes, and m_axis_tready moved to the west edge.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[2\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}
place_pin -pin_name m_axis_tready -layer M4 -location {0 60} -pin_size {0.192 0.024} -force_to_die_boundary

write_def $::env(CASE_DEF)
