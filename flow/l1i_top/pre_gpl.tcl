# ============================================================================
# pre_gpl.tcl  Placement padding of the opcode-class table
# ============================================================================

# The class table's 1,024 flops, their 128 clock gates and the four read
# muxes were packed into about 45 x 34 um at 49% density (run 12), and its
# gated clock nets then overflowed the global router's horizontal tracks
# there by a factor of eight. Padding the table's flops and gates spreads
# the block out before the tree is built.
set table_cells [get_cells -quiet {u_predecode.g_class*}]
if {[llength $table_cells] == 0} {
    utl::error FLW 950 "No cells of the opcode-class table found"
}
set_placement_padding -left $::env(TABLE_PAD_SITES) -right $::env(TABLE_PAD_SITES) \
    -instances $table_cells
utl::info FLW 951 "Padded [llength $table_cells] cells of the class table by\
    $::env(TABLE_PAD_SITES) sites a side"
