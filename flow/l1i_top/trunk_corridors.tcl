# ============================================================================
# trunk_corridors.tcl  M6 corridors of the partition clock trunk
# ============================================================================

# {net {x_min y_min x_max y_max}} for each leg of the trunk: the gcell row of its pins on M6, from
# its westmost to its eastmost pin. The trunk buffers stand on one row
# (clock_trunk.tcl), so every leg is a straight line on that row.
proc trunk_corridors {gcell} {
    set block [ord::get_db_block]
    set corridors {}
    foreach net [$block getNets] {
        if {![string match clk_trunk_*_out [$net getName]]} {
            continue
        }
        set x_min {}
        set x_max {}
        set y_min {}
        set y_max {}
        foreach term [$net getITerms] {
            set box [$term getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 / $gcell * $gcell}]
            set y [expr {([$box yMin] + [$box yMax]) / 2 / $gcell * $gcell}]
            lappend x_min $x
            lappend x_max [expr {$x + $gcell}]
            lappend y_min $y
            lappend y_max [expr {$y + $gcell}]
        }
        lappend corridors [list $net [list \
            [tcl::mathfunc::min {*}$x_min] [tcl::mathfunc::min {*}$y_min] \
            [tcl::mathfunc::max {*}$x_max] [tcl::mathfunc::max {*}$y_max]]]
    }
    return $corridors
}
