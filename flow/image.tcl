set database 3_place.odb
if {[info exists ::env(IMAGE_DB)]} {
  set database $::env(IMAGE_DB)
}
read_db $::env(RESULTS_DIR)/$database

# cells, macros and edge pins, without the grid
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.15 {*}$options $::env(IMAGE)
