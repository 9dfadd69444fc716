# Placement picture, wires hidden
read_db $::env(BUILD_DIR)/3_place.odb
gui::show "gui::set_display_controls {Nets/*} visible false; save_image -width 1600 $::env(BUILD_DIR)/reports/place.png" false
