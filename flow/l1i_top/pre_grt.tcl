# ============================================================================
# pre_grt.tcl  Routing resources of the top for the global router
# ============================================================================

# The top's own cells fill a tenth of its area, so the router is given more
# of each layer than the stock reservation of a quarter leaves it. M2 and M3
# keep more in reserve: with the same share on every layer, the strip's long
# east-west wires took 273 mm of M2 among the cells' pins, and the detailed
# router's first pass ended with 24,343 of its 31,466 markers on M2 and M3
# (run 13).
set_global_routing_layer_adjustment M2-M7 $::env(GRT_LAYER_ADJUST)
set_global_routing_layer_adjustment M2 $::env(GRT_M2_ADJUST)
set_global_routing_layer_adjustment M3 $::env(GRT_M3_ADJUST)

# Local clock nets without the double-spacing rule
# The tree builder gives the root net of every clock gate a double-spacing
# rule. At the top those are the class table's 128 gated nets of eight
# flops each, short nets that then took two tracks each in the densest spot
# of the strip. The rule is kept on nets that span more than the limit.
set local_limit [ord::microns_to_dbu $::env(CLOCK_NDR_MIN_SPAN)]
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] >= $local_limit} continue
    $net setNonDefaultRule NULL
    incr cleared
}
utl::info FLW 952 "Double-spacing rule taken off $cleared local clock nets"
