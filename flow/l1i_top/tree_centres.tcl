# ============================================================================
# tree_centres.tcl  Register tree buffers at their loads' centre
# ============================================================================

# The tree builder leaves the register tree's branch buffers at the branch
# points of a tree drawn over the whole die, south of the strip where the
# registers are, and legalisation pulls them to the strip's south edge. A
# level-5 buffer then drove up to 33 leaves through 135 um of wire from one
# end, and its long-wire repair put one extra buffer on a single branch: the
# top's registers were clocked from 517 to 657 ps at SS (run 36), and the
# setup miss of that run launched from the late branch. The heavy nets are
# made short instead, by moving every branch buffer, deepest first, to the
# centre of its loads, so that the long wires are those of the upper levels,
# which drive four buffers each. The repair buffers inside the tree go first.

proc tree_buffers {root_net} {
    set found {}
    set nets [list $root_net 0]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net depth]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lappend found [list $inst [expr {$depth + 1}]]
            lappend nets $out [expr {$depth + 1}]
        }
    }
    return $found
}

proc drives_only_buffers {inst} {
    set loads 0
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {![$term isInputSignal] || [string match clkload* [[$term getInst] getName]]} continue
        if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

proc centre_register_tree {root_name} {
    set block [ord::get_db_block]
    set root_net [$block findNet $root_name]
    if {$root_net eq "NULL"} {
        utl::error FLW 960 "No register tree net $root_name"
    }

    # Long-wire repair buffers inside the tree
    set dissolved 0
    foreach entry [tree_buffers $root_net] {
        set inst [lindex $entry 0]
        if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} continue
        set in  [[$inst findITerm A] getNet]
        set out [[$inst findITerm Y] getNet]
        foreach term [$out getITerms] {
            if {$term ne [$inst findITerm Y]} {
                $term disconnect
                $term connect $in
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr dissolved
    }

    # Branch buffers, deepest first
    set branches [lsort -integer -decreasing -index 1 [tree_buffers $root_net]]
    set moved 0
    foreach entry $branches {
        set inst [lindex $entry 0]
        if {![drives_only_buffers $inst]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
            if {![$term isInputSignal] || [string match clkload* [[$term getInst] getName]]} continue
            set box [[$term getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        set master [$inst getMaster]
        $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
            [expr {$sum_y / $count - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    utl::info FLW 961 "Register tree: $dissolved repair buffers removed, $moved branch buffers moved to their loads' centre"
}

# ----------------------------------------------------------------------------
# Sub-trees brought back to the register tree
# ----------------------------------------------------------------------------
# The tree builder balanced the east column's tree and the class table's
# gated tree against the register tree as it built it. Centred, the register
# tree's registers read 60 ps later at SS, and the two other trees 45 to 66
# ps early (run 37, placement estimate). Each gets delay buffers ahead of its
# root until its registers' mean arrival meets the register tree's.

proc cone_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[string match clkload* [$inst getName]] || [[$inst getMaster] isBlock]} continue
            set next {}
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
                    lappend next [$out getNet]
                }
            }
            if {[llength $next] > 0} {
                lappend nets {*}$next
            } elseif {[[$inst getMaster] isSequential]} {
                lappend found "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    return $found
}

proc cone_mean {pins corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach name $pins {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
        set sum [expr {$sum + [dict get $arrival clk $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc cone_lags {reference pins} {
    set lags {}
    foreach corner {fast slow} {
        dict set lags $corner [expr {[cone_mean $reference $corner] - [cone_mean $pins $corner]}]
    }
    return $lags
}

proc worse_lag {lags} {
    set worst 0.0
    dict for {corner value} $lags {
        set worst [expr {max($worst, abs($value))}]
    }
    return $worst
}

# One buffer in front of a clock input pin, a row above its instance, and
# its removal
proc delay_pin {term master name} {
    set block [ord::get_db_block]
    set net [$term getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    $term disconnect
    $term connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set inst [$term getInst]
    lassign [$inst getLocation] x y
    $buffer setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_delay {buffer} {
    set in  [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm Y] getNet]
    foreach term [$out getITerms] {
        if {[$term getInst] ne $buffer} {
            $term disconnect
            $term connect $in
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
}

# Delay buffers between the sub-tree's root buffer and its input net, for as
# long as each reduces the worse lag of the two corners. Where the sub-tree
# is late, the delay buffers of an earlier call are taken out instead while
# that helps. The registers below the roots in inner are left out of the
# mean, since those sub-trees are balanced after this one.
proc balance_subtree {root_name inner reference master} {
    set block [ord::get_db_block]
    set root [$block findInst $root_name]
    if {$root eq "NULL"} {
        utl::error FLW 962 "No clock root $root_name"
    }
    set pins [cone_registers [[$root findITerm Y] getNet]]
    foreach name $inner {
        set left_out [cone_registers [[[$block findInst $name] findITerm Y] getNet]]
        set pins [lmap pin $pins {if {$pin in $left_out} continue; set pin}]
    }
    set lags [cone_lags $reference $pins]
    set count 0
    while {[dict get $lags slow] < 0} {
        set driver [[[$root findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ${root_name}_delay* [[$driver getInst] getName]]} break
        set buffer [$driver getInst]
        set name [$buffer getName]
        remove_delay $buffer
        estimate_parasitics -placement
        set now [cone_lags $reference $pins]
        if {[worse_lag $now] >= [worse_lag $lags]} {
            delay_pin [$root findITerm A] $master $name
            estimate_parasitics -placement
            break
        }
        set lags $now
        incr count -1
    }
    while {$count >= 0} {
        set buffer [delay_pin [$root findITerm A] $master ${root_name}_delay[llength [$block getInsts]]]
        estimate_parasitics -placement
        set now [cone_lags $reference $pins]
        if {[worse_lag $now] >= [worse_lag $lags]} {
            remove_delay $buffer
            estimate_parasitics -placement
            break
        }
        set lags $now
        incr count
        if {$count > 20} {
            utl::error FLW 963 "$root_name: 20 delay buffers did not balance it."
        }
    }
    utl::info FLW 964 "$root_name: $count delay buffers added, [llength $pins] registers, register tree later by\
        [format %.1f [expr {[dict get $lags fast] * 1e12}]] ps fast, [format %.1f [expr {[dict get $lags slow] * 1e12}]] ps slow"
}
