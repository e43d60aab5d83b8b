# ============================================================================
# layout_picture.tcl  Picture of the partition layout
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(PICTURE_SOURCE).odb

gui::show "source flow/scripts/layout_picture_view.tcl" false
