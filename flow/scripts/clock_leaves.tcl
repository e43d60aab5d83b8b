# ============================================================================
# clock_leaves.tcl  Stronger drivers for slow clock leaves
# ============================================================================

# Sign-off holds register clock pins to 60 ps of slew at the typical corner.
# The tree builder sizes leaves for the estimate it routes with, and on the
# first routed partition one leaf of a gated tree reached 62 ps there.
# Every buffer that drives register or bank clock pins with more than
# limit_ps at the slow corner (in the SDC's unit) is taken one drive step
# up. Buffers inside the tree are judged the same way, since a slow edge
# into a branch buffer made one branch of the partition's tree 56 ps later
# than the mean at its port registers (run 09). Returns the number of
# buffers changed.
proc strengthen_clock_leaves {limit_ps} {
    set steps {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
               BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set position [lsearch $steps [[$inst getMaster] getName]]
        if {$position < 0 || $position == [llength $steps] - 1} continue

        set worst 0.0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set sink [[$term getInst] getMaster]
            set clocked [expr {[$sink isBlock] || [$sink isSequential]}]
            if {!$clocked && [lsearch $steps [$sink getName]] < 0} continue
            set pin [get_pins -quiet [$term getName]]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $limit_ps} continue

        set next [lindex $steps [expr {$position + 1}]]
        $inst swapMaster [[ord::get_db] findMaster $next]
        utl::info FLW 945 [format "Clock buffer %s to %s (%.1f ps)" [$inst getName] $next $worst]
        incr changed
    }
    return $changed
}
