# picture of a placed database: macros, the notch and the cell density
# QT_QPA_PLATFORM=offscreen IMAGE_DB=... IMAGE_PNG=... openroad -no_splash -gui scripts/place_image.tcl
read_db $::env(IMAGE_DB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_heatmap Placement GridX 25
gui::set_heatmap Placement GridY 25
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area [ord::get_die_area] -width 560 $::env(IMAGE_PNG)
exit
