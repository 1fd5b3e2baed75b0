# Layout picture view

# Show cells, macros and wires, leave the grid out
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Show the router's congestion over the cells instead of the wires
if {[info exists ::env(BEVP_PICTURE_CONGESTION)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}

# Save at the width the caller asks for
save_image -width $::env(BEVP_PICTURE_PIXELS) $::env(BEVP_PICTURE_PNG)
