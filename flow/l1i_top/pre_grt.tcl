# ============================================================================
# pre_grt.tcl  Routing resources of the top for the global router
# ============================================================================

# The top's own cells fill a tenth of its area, so the router is given more
# of each layer than the stock reservation of a quarter leaves it. M2 and M3
# keep more in reserve: with the same share on every layer, the strip's long
# east-west wires took 273 mm of M2 among the cells' pins, and the detailed
# router's first pass ended with 24,343 of its 31,466 markers on M2 and M3
# (run 13).
# Clock nets on M5 to M7
# The trunk's legs are 100 to 200 um long. Left on the signal layers, the
# router put the two legs of one buffer on M4 and M6, 21 ps apart (run 13),
# and its own estimate on M2 to M4 made the trunk 180 ps slower at the fast
# corner than the tree was balanced for, so that hold repair at global route
# chased 2,322 false misses at the partitions' inputs (run 14). On M5 to M7
# every horizontal leg lies on M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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

# Trunk corridors
# The trunk's legs were routed on other layers and rows than the tree was
# balanced for: the eight partition clock pins spread over 45 ps after
# routing (run 13). The row of each leg is kept free on M6 here, and
# pre_drt.tcl gives the leg that row as its only guide, so that every leg is
# a straight M6 wire of the length that clock_trunk.tcl gave it.
source [file join [file dirname [info script]] trunk_corridors.tcl]
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set gcell [expr {round($::env(TRUNK_GCELL) * [$block getDbUnitsPerMicron])}]
foreach corridor [trunk_corridors $gcell] {
    odb::dbObstruction_create $block $m6 {*}[lindex $corridor 1]
}
utl::info FLW 960 "M6 kept free for [llength [trunk_corridors $gcell]] trunk legs"
