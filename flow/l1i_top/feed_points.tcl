# ============================================================================
# feed_points.tcl  Supply feed points on the M7 straps, as TOML
# ============================================================================
# Usage: openroad -no_init -exit -db 2_floorplan.odb flow/l1i_top/feed_points.tcl

# The chip grid is taken as an M8 mesh with lines 21.6 um apart, which drops
# a via stack on every M7 strap of its own net that it crosses. The rows are
# common to all straps and start half a pitch above the lowest strap end, so
# a short or cut strap is fed only at the rows that it reaches.
set feed_pitch 21.6

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

puts "\[power\]"
puts "mode = \"func\""
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }
    set straps [lsort -integer -index 0 [lsort -integer -index 1 $straps]]

    set first_row [expr {[tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]] \
        + $feed_pitch * $dbu / 2}]
    set points {}
    foreach strap $straps {
        lassign $strap x y_min y_max
        for {set y $first_row} {$y < $y_max} {set y [expr {$y + $feed_pitch * $dbu}]} {
            if {$y <= $y_min} continue
            lappend points [format {["M7", %.3f, %.3f]} \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }

    puts "sources.$net_name = \["
    for {set first 0} {$first < [llength $points]} {incr first 4} {
        puts "    [join [lrange $points $first [expr {$first + 3}]] {, }],"
    }
    puts "\]"
}
