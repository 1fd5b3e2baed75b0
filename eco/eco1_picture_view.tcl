# Change 1.1 layout picture view
# Cells and macros without the wires, so that the highlighted added cells
# stand out; the grid is left out.

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight every cell named in the list
set handle [open $::env(BEVP_PICTURE_HIGHLIGHT)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set block [ord::get_db_block]
set shown 0
foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
        error "eco1_picture: no cell $name in the database"
    }
    gui::highlight_inst $name 0
    incr shown
}
puts "eco1_picture: $shown added cells highlighted"

save_image -width $::env(BEVP_PICTURE_PIXELS) $::env(BEVP_PICTURE_PNG)
