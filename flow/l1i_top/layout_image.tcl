# ============================================================================
# layout_image.tcl  Picture of the top level layout
# ============================================================================

# Run without -gui: the script opens the viewer on itself and draws there.
if {![gui::enabled]} {
    gui::show "source [info script]" false
} else {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/M2" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution [expr {$height / 900.0}] $::env(TOP_IMAGE)
}
