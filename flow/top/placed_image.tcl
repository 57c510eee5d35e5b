# Placed top picture

read_db $::env(RESULTS_DIR)/3_place.odb

# Draw cells, macros and pins without the power grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -resolution 0.5 $::env(REPORTS_DIR)/placed_top.png
puts "placed_image: $::env(REPORTS_DIR)/placed_top.png"
