# ============================================================================
# pdn_straps.tcl  M7 strap clusters over the partitions' pin midpoints
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]

# ----------------------------------------------------------------------------
# Cluster pattern
# ----------------------------------------------------------------------------
# A partition's supply current leaves each of its M6 pins at the pin's
# midpoint, so the straps are packed around it, VDD and VSS alternating on
# a 0.64 um pitch (0.096 um gap) and centred on M7 tracks.
set strap_pairs  6
set strap_width  [expr {round(0.544 * $dbu)}]
set strap_pitch  [expr {round(0.640 * $dbu)}]
set strap_space  [expr {round(0.072 * $dbu)}]
set end_gap      [expr {round(0.300 * $dbu)}]

lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step

# ----------------------------------------------------------------------------
# Partitions and their clusters
# ----------------------------------------------------------------------------
# Each strap is {net x0 y0 x1 y1 instance}, each keep-out {x0 y0 x1 y1}.
set new_straps {}
set keep_outs  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l1i_partition"} continue
    set box      [$inst getBBox]
    set pins     [[$inst findITerm VDD] getBBox]
    set x_mid    [expr {([$pins xMin] + [$pins xMax]) / 2}]
    set track    [expr {round(double($x_mid - $track_origin) / $track_step)}]
    set x_centre [expr {$track_origin + $track * $track_step}]

    for {set slot -$strap_pairs} {$slot < $strap_pairs} {incr slot} {
        set x [expr {$x_centre + (2 * $slot + 1) * $strap_pitch / 2}]
        set net [expr {$slot % 2 ? "VDD" : "VSS"}]
        lappend new_straps [list $net [expr {$x - $strap_width / 2}] [$box yMin] \
            [expr {$x + $strap_width / 2}] [$box yMax] $inst]
    }
    set reach [expr {$strap_pairs * $strap_pitch - ($strap_pitch - $strap_width) / 2 + $strap_space}]
    lappend keep_outs [list [expr {$x_centre - $reach}] [expr {[$box yMin] - $end_gap}] \
        [expr {$x_centre + $reach}] [expr {[$box yMax] + $end_gap}]]
}

# ----------------------------------------------------------------------------
# Cutting the 5.4 um straps
# ----------------------------------------------------------------------------
proc strap_pieces {keep_outs x0 y0 x1 y1} {
    set pieces [list [list $y0 $y1]]
    foreach keep_out $keep_outs {
        lassign $keep_out kx0 ky0 kx1 ky1
        if {$x1 <= $kx0 || $x0 >= $kx1} continue
        set split {}
        foreach piece $pieces {
            lassign $piece low high
            if {$high <= $ky0 || $low >= $ky1} {
                lappend split $piece
                continue
            }
            if {$low < $ky0}  { lappend split [list $low $ky0] }
            if {$high > $ky1} { lappend split [list $ky1 $high] }
        }
        set pieces $split
    }
    return $pieces
}

proc inside {x y x0 y0 x1 y1} {
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]

    set m7_vias {}
    set m7_wires {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7} {
                    lappend m7_vias [list $box {*}[$box getViaXY]]
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend m7_wires [list $wire $box]
            }
        }
    }

    # The V6 array is pdngen's own for a 0.544 um strap over an M6 strap or
    # pin, so the cut pitch follows pdn.tcl.
    set crossing_via ""
    foreach item $m7_vias {
        set via [[lindex $item 0] getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $m6} continue
        set via_box [$via getBBox]
        if {[$via_box xMax] - [$via_box xMin] == $strap_width} {
            set crossing_via $via
            break
        }
    }
    if {$crossing_via eq ""} {
        error "pdn_straps: no M6-M7 crossing via of a 0.544 um strap on $net_name"
    }

    # A piece of a cut strap that no via reaches would float, so it is dropped.
    set kept_pieces {}
    foreach entry $m7_wires {
        lassign $entry wire box
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set pieces [strap_pieces $keep_outs $x0 $y0 $x1 $y1]
        if {$pieces eq [list [list $y0 $y1]]} continue

        set live {}
        foreach piece $pieces {
            lassign $piece low high
            foreach item $m7_vias {
                lassign $item via_box vx vy
                if {[inside $vx $vy $x0 $low $x1 $high]} {
                    lappend live $piece
                    break
                }
            }
        }
        foreach item $m7_vias {
            lassign $item via_box vx vy
            if {![inside $vx $vy $x0 $y0 $x1 $y1]} continue
            set keep 0
            foreach piece $live {
                if {[inside $vx $vy $x0 [lindex $piece 0] $x1 [lindex $piece 1]]} { set keep 1 }
            }
            if {!$keep} { odb::dbSBox_destroy $via_box }
        }
        odb::dbSBox_destroy $box
        foreach piece $live {
            odb::dbSBox_create $wire $m7 $x0 [lindex $piece 0] $x1 [lindex $piece 1] STRIPE
            lappend kept_pieces [list $x0 {*}$piece]
        }
    }

    # ------------------------------------------------------------------------
    # Block pins
    # ------------------------------------------------------------------------
    # pdngen puts every M7 strap of a net into one pin, rebuilt here with the
    # cut pieces and the new straps.
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            set changed 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
                if {$layer ne $m7 || [strap_pieces $keep_outs $x0 $y0 $x1 $y1] eq [list [list $y0 $y1]]} {
                    lappend shapes [list $layer $x0 $y0 $x1 $y1]
                    continue
                }
                set changed 1
                foreach piece $kept_pieces {
                    lassign $piece px plow phigh
                    if {$px == $x0 && $plow >= $y0 && $phigh <= $y1} {
                        lappend shapes [list $layer $x0 $plow $x1 $phigh]
                    }
                }
            }
            if {!$changed} continue
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus $status
        }
    }

    # ------------------------------------------------------------------------
    # Cluster straps and their V6 arrays
    # ------------------------------------------------------------------------
    set pin_bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set strap_count 0
    set via_count   0
    foreach strap $new_straps {
        lassign $strap strap_net x0 y0 x1 y1 inst
        if {$strap_net ne $net_name} continue
        odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE
        odb::dbBox_create $pin_bpin $m7 $x0 $y0 $x1 $y1
        incr strap_count

        foreach geometry [[$inst findITerm $net_name] getGeometries] {
            lassign $geometry layer rect
            if {$layer ne $m6 || [$rect xMin] > $x0 || [$rect xMax] < $x1} continue
            odb::dbSBox_create $swire $crossing_via [expr {($x0 + $x1) / 2}] \
                [expr {([$rect yMin] + [$rect yMax]) / 2}] STRIPE
            incr via_count
        }
    }
    puts "pdn_straps: $net_name, $strap_count straps and $via_count V6 arrays added"
}
