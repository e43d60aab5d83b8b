# ============================================================================
# layout_picture_view.tcl  Display settings and image of the layout
# ============================================================================

set picture $::env(RESULTS_DIR)/$::env(PICTURE_SOURCE).png
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# routed layouts show their signal wires
if {[regexp {^[56]_} $::env(PICTURE_SOURCE)]} {
  gui::set_display_controls "Nets/Signal" visible true
}
save_image -resolution [expr {$height / 1200.0}] $picture
