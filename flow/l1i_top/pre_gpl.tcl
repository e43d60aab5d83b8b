# ============================================================================
# pre_gpl.tcl  Placement padding of the opcode-class table
# ============================================================================

# A single class table's 1,024 flops, 128 clock gates and four read muxes
# were packed into about 45 x 34 um at 49% density (run 12), and its gated
# clock nets then overflowed the global router's horizontal tracks there by
# a factor of eight. The table is now four copies of one read each, and
# padding their flops and gates still spreads each copy out before the tree
# is built.
set table_cells [get_cells -quiet {u_predecode.g_class*}]
if {[llength $table_cells] == 0} {
    utl::error FLW 950 "No cells of the opcode-class table found"
}
set_placement_padding -left $::env(TABLE_PAD_SITES) -right $::env(TABLE_PAD_SITES) \
    -instances $table_cells
utl::info FLW 951 "Padded [llength $table_cells] cells of the class table by\
    $::env(TABLE_PAD_SITES) sites a side"

# Table copies apart
# The four copies of the table, each read by one word of the beat, were
# placed over one another in the strip (run 20: all four within x = 553 to
# 710 um), and regions side by side along the strip still left the global
# router 615 overflowing gcells, most of them where the east-west buses pass
# the west end of the regions (run 20b). The copies are given regions one
# above the other in the south of the east column instead, beside the L2
# response register that they read, where the placement left the column
# almost empty and no bus of the strip passes.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set copy_west   [expr {[$die xMax] - round($::env(TABLE_REGION_WEST) * $dbu)}]
set copy_east   [expr {[$die xMax] - round($::env(TABLE_REGION_EAST) * $dbu)}]
set copy_height [expr {round($::env(TABLE_REGION_HEIGHT) * $dbu)}]
set copy_south  [expr {[$die yMin] + round($::env(TABLE_REGION_SOUTH) * $dbu)}]
for {set copy 0} {$copy < 4} {incr copy} {
    set south [expr {$copy_south + $copy * $copy_height}]
    set region [odb::dbRegion_create $block class_table$copy]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $copy_west $south $copy_east [expr {$south + $copy_height}]
    set group [odb::dbGroup_create $region class_table$copy]
    set members 0
    set prefix "u_predecode.g_class\[$copy\].u_table."
    foreach cell $table_cells {
        if {[string first $prefix [get_full_name $cell]] != 0} {
            continue
        }
        $group addInst [sta::sta_to_db_inst $cell]
        incr members
    }
    if {$members == 0} {
        utl::error FLW 958 "No cells of class table copy $copy found"
    }
    utl::info FLW 959 "Class table copy $copy: $members cells in\
        y [expr {$south / $dbu}] to [expr {($south + $copy_height) / $dbu}] um"
}
