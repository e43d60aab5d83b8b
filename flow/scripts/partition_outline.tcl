# ============================================================================
# partition_outline.tcl  Partition outline from the synthesised area
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Cell area, counting every flop at its scan twin's area
# ----------------------------------------------------------------------------

set cell_area 0.0
set flop_count 0
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macro_masters $master
    continue
  }
  set twin [regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2}]
  if {$twin ne [$master getName]} {
    set twin_master [$db findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Macros with their halos
# ----------------------------------------------------------------------------

# The macros count with MACRO_PLACE_HALO all round, merged where the halos
# meet as the banks stand. The data banks fill one row from the west to the
# east edge, so their outer halos fall outside the core, and the two pairs
# stand back to back, so the halos of their backs share the strip between
# them. The tag banks stand in two rows of two, so each column counts as one
# block (the 0.288 um between the rows is left out).

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set bank_width 0.0
set bank_height 0.0
set tag_width 0.0
set tag_height 0.0
set other_area 0.0
foreach master $macro_masters {
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  switch [$master getName] {
    fakeram_256x128 {
      set bank_width $width
      set bank_height $height
    }
    fakeram7_64x28 {
      set tag_width $width
      set tag_height $height
    }
    default {
      set other_area [expr {$other_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
    }
  }
}
set back_strip [expr {ceil(($bank_width + 2 * $::env(MACRO_ROWS_HALO_X)) / $site_width) * $site_width - $bank_width}]
set bank_area [expr {(4 * ($bank_width + $halo_x) + min($back_strip, 2 * $halo_x)) * ($bank_height + 2 * $halo_y)}]
set tag_area [expr {2 * ($tag_width + 2 * $halo_x) * (2 * $tag_height + 2 * $halo_y)}]
set macro_area [expr {$bank_area + $tag_area + $other_area}]

# ----------------------------------------------------------------------------
# Core of the required utilisation, taps included
# ----------------------------------------------------------------------------

# Two mirrored bank pairs, each around its pin channel, must fit side by side.
set min_width [expr {4 * $bank_width + 2 * $::env(PARTITION_CHANNEL) + 2 * $halo_x}]

set utilization $::env(PARTITION_UTILIZATION)
set aspect $::env(PARTITION_ASPECT)
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $tap_total) / $utilization + $macro_area}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {$core_width * $aspect}]
  set rows [expr {int($core_height / $row_height)}]
  set tap_total [expr {$rows * (2 + ceil($core_width / 25.0)) * $tap_area}]
}
if {$core_width < $min_width} {
  puts "Outline: core width $core_width um widened to $min_width um for the bank row"
  set core_width $min_width
  set core_height [expr {$core_width * $aspect}]
}

set core_width [expr {ceil($core_width / ($site_width * 4)) * $site_width * 4}]
set core_height [expr {ceil($core_height / ($row_height * 2)) * $row_height * 2}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: %d flops, cell area %.1f um2, taps %.1f um2, macros with halos %.1f um2" \
  $flop_count $cell_area $tap_total $macro_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

# A frozen outline in the configuration wins over the derived one.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set fixed_area [expr {($x1 - $x0) * ($y1 - $y0) - $macro_area}]
  puts [format "Outline: frozen core %s gives %.1f%% utilisation" \
    $::env(CORE_AREA) [expr {100.0 * ($cell_area + $tap_total) / $fixed_area}]]
} else {
  set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}
