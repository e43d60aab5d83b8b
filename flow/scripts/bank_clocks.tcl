# ============================================================================
# bank_clocks.tcl  SRAM clock pins fed from the register tree
# ============================================================================

# Each bank gets a buffer of its own beside its clock pin, fed from the
# nearest register-tree net whose fast-corner latency is within 10 ps of the
# target, which lies `advance` ps ahead of the registers' mean. Clocked
# early, the banks need no hold cells for their 50 ps hold requirement, and
# their read paths gain the same time. The wire to the bank takes back about
# 30 ps of the advance. Where the tree spans hundreds of microns, as at the
# top, ps_per_um weighs the wire in: a candidate then costs its offset beyond
# the 10 ps window plus its distance at that rate. Unweighted, the top's banks
# were hung 400 um away on a leaf whose load then grew to 105 fF, which
# clocked them 300 ps late (run 14).
proc feed_banks {clock pins advance master_name {ps_per_um 0} {corner fast}} {
    set block [ord::get_db_block]

    # register tree buffers, walked from the clock port through buffers only
    set tree_buffers {}
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set inst [$sink getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL"} continue
                lappend tree_buffers $inst
                lappend next $out
            }
        }
        set nets $next
    }

    set means [lindex [::clock_arrival::measure $clock] 2]
    set candidates {}
    foreach inst $tree_buffers {
        set vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0]
        set arrival [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $arrival $clock $corner]} continue
        lappend candidates [list $inst [dict get $arrival $clock $corner]]
    }

    set buffer_delay 12e-12
    set target [expr {[dict get $means $corner] - $advance * 1e-12 - $buffer_delay}]
    set master [[ord::get_db] findMaster $master_name]
    set index 0
    foreach name $pins {
        set pin [[$block findInst $name] findITerm clk]
        set box [$pin getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_score 1e30
        foreach candidate $candidates {
            lassign $candidate inst latency
            lassign [$inst getLocation] bx by
            set off [expr {abs($latency - $target) * 1e12}]
            set distance [expr {(abs($bx - $px) + abs($by - $py)) / 1000.0}]
            if {$ps_per_um > 0} {
                set score [expr {max(0.0, $off - 10) + $distance * $ps_per_um}]
            } else {
                set score [expr {$off <= 10 ? $distance : 1e6 + $off}]
            }
            if {$score < $best_score} {
                set best_score $score
                set best $candidate
            }
        }
        if {$best eq ""} {
            utl::error FLW 940 "No register tree buffer to feed bank $name."
        }
        lassign $best source latency

        set buffer [odb::dbInst_create $block $master bank_clkbuf_$index]
        set net [odb::dbNet_create $block bank_clk_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$source findITerm Y] getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation [expr {$px - 3000}] [expr {$py - 1000}]
        $buffer setPlacementStatus PLACED
        incr index
        utl::info FLW 941 [format "Bank %s fed from %s (%.1f ps at %s, target %.1f)" $name \
            [$source getName] [expr {$latency * 1e12}] $corner [expr {$target * 1e12}]]
    }
}
