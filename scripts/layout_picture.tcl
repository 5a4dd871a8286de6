# ----------------------------------------------------------------------------
# layout_picture.tcl : small picture of a placed or routed database
# ----------------------------------------------------------------------------

# Run by 'make picture' through openroad -gui under a virtual display
read_db $::env(PICTURE_ODB)
gui::fit

# Placement view: cells and macros, no supply mesh or signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# About 600 pixels across the 200 um box
save_image -resolution 0.33 $::env(PICTURE_PNG)
exit
