set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution [expr {$height / 600}] $::env(IMAGE_FILE)

# estimated routing congestion
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution [expr {$height / 600}] [file rootname $::env(IMAGE_FILE)]_congestion.png
