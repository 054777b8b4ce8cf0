set block $::env(BLOCK)
set out build/$block
read_db $out/3_place.odb

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 0.1 $out/3_place.png
