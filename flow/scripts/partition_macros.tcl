# ============================================================================
# partition_macros.tcl  Data and tag bank placement of the partition
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set band $::env(PARTITION_NORTH_BAND)
set channel $::env(PARTITION_CHANNEL)

# ----------------------------------------------------------------------------
# Data banks
# ----------------------------------------------------------------------------

# Banks 2h and 2h+1 are read together, so each pair stands around one
# channel: the even bank mirrored with its pins east, the odd bank upright
# with its pins west. The west pair is flush with the west edge and the east
# pair with the east edge.
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 4} {
  utl::error FLW 911 "Expected four fakeram_256x128 banks, found [llength $banks]."
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_y [expr {$core_y0 + floor(($core_y1 - $band - $bank_height - $core_y0) / $row_height) * $row_height}]

# The pairs stand back to back, no further apart than the row halos of their
# backs, so that tapcell cuts no row between them. Any width the outline
# leaves over goes to the two channels.
set back_step [expr {ceil(($bank_width + 2 * $::env(MACRO_ROWS_HALO_X)) / $site_width) * $site_width}]
set west_x $core_x0
set east_x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $bank_width) / $site_width) * $site_width}]
set step [expr {floor(($east_x - $west_x - $back_step) / 2 / $site_width) * $site_width}]
if {$step - $bank_width < $channel} {
  utl::error FLW 913 [format "Bank channels of %.3f um are narrower than %s um." \
    [expr {$step - $bank_width}] $channel]
}
place_macro -macro_name [lindex $banks 0] -location [list $west_x $bank_y] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list [expr {$west_x + $step}] $bank_y] -orientation R0
place_macro -macro_name [lindex $banks 2] -location [list [expr {$west_x + $step + $back_step}] $bank_y] -orientation MY
place_macro -macro_name [lindex $banks 3] -location [list $east_x $bank_y] -orientation R0

# ----------------------------------------------------------------------------
# Tag banks
# ----------------------------------------------------------------------------

# Two rows of two around a short pin channel in the middle of the core,
# between the port registers along the south edge and the data banks. The
# lowest read-data pin of a tag bank lies 48 nm above its edge, and with the
# rows touching, its access wire broke the M4 spacing to the obstruction of
# the bank below. The rows are set TAG_ROW_GAP apart, a whole number of M4
# track pitches, so that the pins stay on track.
set tags [instances_of fakeram7_64x28]
if {[llength $tags] != 4} {
  utl::error FLW 912 "Expected four fakeram7_64x28 banks, found [llength $tags]."
}
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set tag_channel [expr {$channel / 2.0}]
set block_width [expr {2 * $tag_width + $tag_channel}]
set tag_x [snap [expr {($core_x0 + $core_x1 - $block_width) / 2}] $site_width]
set tag_y [expr {$core_y0 + [snap [expr {0.6 * ($bank_y - $core_y0) - $tag_height}] $row_height]}]

set tag_gap $::env(TAG_ROW_GAP)
foreach {west east} $tags row {1 0} {
  set y [expr {$tag_y + $row * ($tag_height + $tag_gap)}]
  place_macro -macro_name $west -location [list $tag_x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$tag_x + [snap [expr {$tag_width + $tag_channel}] $site_width]}] $y] -orientation R0
}

foreach name [concat $banks $tags] {
  [$block findInst $name] setPlacementStatus FIRM
}
