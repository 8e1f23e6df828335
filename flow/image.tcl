read_db $::env(RESULTS_DIR)/3_place.odb
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Misc/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 $::env(IMAGE)
