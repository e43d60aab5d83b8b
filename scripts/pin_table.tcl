# ============================================================================
# pin_table.tcl  Every top pin of a database: name, edge order, layer, shape
# ============================================================================
# Usage: PIN_ODB=FILE PIN_OUT=FILE openroad -no_init -exit scripts/pin_table.tcl
# One line a pin shape, sorted by name, in database units, for a diff
# between two revisions of a level (the run records of the final revision).

read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set lines {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines [format "%s %s %s %d %d %d %d" [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $lines] == 0} {
    puts "FAIL pin_table: $::env(PIN_ODB) has no pin shapes"
    exit 1
}
set handle [open $::env(PIN_OUT) w]
puts $handle [join [lsort $lines] "\n"]
close $handle
puts "pin_table: [llength $lines] pin shapes of [llength [$block getBTerms]] pins written to $::env(PIN_OUT)"
