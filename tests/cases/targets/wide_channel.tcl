# ============================================================================
# wide_channel.tcl  Top with clusters 4 to 7 moved 10 um east
# ============================================================================
# Usage: openroad -no_init -exit tests/cases/targets/wide_channel.tcl
#        TOP_ODB=build/targets/cases/top_wide_channel.odb scripts/check_targets.sh top

set source [expr {[info exists ::env(CASE_ODB)] ? $::env(CASE_ODB)
    : "build/l1i_top/results/asap7/l1i_top/base/6_final.odb"}]
set target build/targets/cases/top_wide_channel.odb
file mkdir [file dirname $target]

read_db $source
set block [ord::get_db_block]
set shift [expr {10 * [$block getDbUnitsPerMicron]}]

# The channel between clusters 3 and 4 widens from about 4.8 to 14.8 um.
for {set index 4} {$index < 8} {incr index} {
    set inst [$block findInst u_cluster$index]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus LOCKED
}
write_db $target
puts "wrote $target from $source"
