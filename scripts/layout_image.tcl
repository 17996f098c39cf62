# picture of a routed database: cells, macros and signal routing, supplies hidden
# QT_QPA_PLATFORM=offscreen IMAGE_DB=... IMAGE_PNG=... openroad -no_splash -gui scripts/layout_image.tcl
read_db $::env(IMAGE_DB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -area [ord::get_die_area] -width 640 $::env(IMAGE_PNG)
exit
