# Top-level layout picture
source flow/top/settings.tcl

read_views SS
read_db $top_dir/3_place.odb

# Show cells, macros, pins and the upper power layers
gui::set_display_controls "Layers/*" visible false
foreach layer {M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# Half a micron per pixel keeps the picture under 200 kB
save_image -resolution 0.5 $top_dir/reports/place.png
