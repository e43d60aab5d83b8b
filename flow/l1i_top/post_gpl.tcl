# ============================================================================
# post_gpl.tcl  Table regions off, then scan stitching
# ============================================================================

# The regions of the class table copies (pre_gpl.tcl) steer global placement
# only. The copies' read logic, the repair buffers and the tree's buffers
# join no group, and detailed placement could not move them out of the
# regions again (run 20, DPL-0036 before and after the tree), so the regions
# end once global placement has put the copies apart.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[string match class_table* [$group getName]]} {
        odb::dbGroup_destroy $group
    }
}
foreach region [$block getRegions] {
    if {[string match class_table* [$region getName]]} {
        odb::dbRegion_destroy $region
    }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
