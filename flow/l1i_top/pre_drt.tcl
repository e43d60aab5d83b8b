# ============================================================================
# pre_drt.tcl  Trunk legs on their M6 corridors
# ============================================================================

source [file join [file dirname [info script]] trunk_corridors.tcl]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m6    [$tech findLayer M6]

# Corridors open again
# pre_grt.tcl kept each leg's row free of other nets on M6. Those are the only
# obstructions of the block that belong to no instance.
set opened 0
foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} {
        continue
    }
    if {[[[$obstruction getBBox] getTechLayer] getName] ne "M6"} {
        continue
    }
    odb::dbObstruction_destroy $obstruction
    incr opened
}

# Guides of each leg
# A via stack at every pin and the corridor on M6 between them, in gcells of
# the global router's grid.
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set gcell [expr {$gcell - [lindex [[$block getGCellGrid] getGridX] 0]}]
set corridors [trunk_corridors $gcell]
if {$opened != [llength $corridors]} {
    utl::error FLW 961 "Found $opened M6 corridor obstructions for [llength $corridors] trunk legs."
}
foreach corridor $corridors {
    set net [lindex $corridor 0]
    $net clearGuides
    odb::dbGuide_create $net $m6 $m6 [odb::new_Rect {*}[lindex $corridor 1]] 0
    foreach term [$net getITerms] {
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $gcell * $gcell}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $gcell * $gcell}]
        set cell [odb::new_Rect $x $y [expr {$x + $gcell}] [expr {$y + $gcell}]]
        foreach {layer above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6} {
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $cell 0]
            if {$layer eq "M1"} {
                $guide setIsConnectedToTerm 1
            }
        }
    }
}
utl::info FLW 962 "[llength $corridors] trunk legs guided along their M6 corridors"
