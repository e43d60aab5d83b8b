# ============================================================================
# stretched_partition.tcl  Partition die stretched out of its 2:3 outline
# ============================================================================
# Usage: openroad -no_init -exit tests/cases/targets/stretched_partition.tcl
#        PARTITION_ODB=build/targets/cases/partition_stretched.odb scripts/check_targets.sh partition

set source [expr {[info exists ::env(CASE_ODB)] ? $::env(CASE_ODB) : "build/l1i_partition/6_final.odb"}]
set target build/targets/cases/partition_stretched.odb
file mkdir [file dirname $target]

read_db $source
set die [[ord::get_db_block] getDieArea]

# The die grows 20% to the north and the core stays, so only the outline
# moves off its ratio (0.67 to 0.56).
set height [expr {[$die yMax] - [$die yMin]}]
set stretched [odb::Rect]
$stretched init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $height / 5}]
[ord::get_db_block] setDieArea $stretched
write_db $target
puts "wrote $target from $source"
