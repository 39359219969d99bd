read_db $::env(BUILD_DIR)/placed.odb
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 640 [file normalize $::env(BUILD_DIR)/placed.png]
