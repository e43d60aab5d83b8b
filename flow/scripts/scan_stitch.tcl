# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

# A chain is built for every scan_in bit whose scan_out bit is still tied to
# a constant (directly or through its port buffer). Ports already wired to a
# hardened block's chain are left alone. The scan flops are shared out over
# the chains in vertical stripes of equal count, west to east. In its stripe,
# a chain takes the flops of one clock net after another, each running down
# the west half of their spread and back up the east half. The free clock's
# flops, the most numerous, come last, so that the chain ends near the north
# edge.

set block [ord::get_db_block]
set in_port [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set out_port [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]
set tail_exclude [expr {[info exists ::env(SCAN_TAIL_EXCLUDE)] ? $::env(SCAN_TAIL_EXCLUDE) : ""}]

# The net that a chain's first flop reads: the output of the buffer that
# buffer_ports added, or of one added here.
proc head_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set buffer [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  set buffer [port_buffer $bterm]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create [ord::get_db_block] [string map {[ _ ] _} [$bterm getName]]buffered]
  [$buffer findITerm Y] connect $out
  return $out
}

source [file join [file dirname [info script]] port_buffer.tcl]

# The pin that a chain's last flop must drive: the port itself, or the input
# of its port buffer.
proc tail_load {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

proc tie_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Free chain ports
# ----------------------------------------------------------------------------

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> stem index] || $stem ne $out_port} {
    continue
  }
  set load [tail_load $bterm]
  if {[tie_driver [$load getNet]] eq "NULL"} {
    continue
  }
  set head_bterm [$block findBTerm "${in_port}\[$index\]"]
  if {$head_bterm eq "NULL"} {
    utl::error FLW 931 "${out_port}\[$index\] has no ${in_port}\[$index\]."
  }
  lappend chains [list $index [head_net $head_bterm] $load]
}
set chains [lsort -integer -index 0 $chains]
if {![llength $chains]} {
  utl::error FLW 932 "No free scan chain ports."
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chain_count [llength $chains]

# Within a stripe, the flops of each clock net (the free clock or one clock
# gate's output) follow one another, so that few links cross between
# branches of the tree, whose skew would cost hold buffers.
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$count * $chain / $chain_count}]
  set last [expr {$count * ($chain + 1) / $chain_count - 1}]
  set groups {}
  foreach flop [lrange $flops $first $last] {
    dict lappend groups [lindex $flop 3] $flop
  }
  set sizes [lmap clock_net [dict keys $groups] {list [llength [dict get $groups $clock_net]] $clock_net}]
  set order {}
  foreach size [lsort -integer -increasing -index 0 $sizes] {
    set members [dict get $groups [lindex $size 1]]
    set middle [expr {([llength $members] + 1) / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$middle - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $members $middle end]]
    lappend order {*}[lmap flop [concat $down $up] {lindex $flop 0}]
  }

  # A synchroniser's first stage must drive nothing but its second stage.
  if {$tail_exclude ne ""} {
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
      if {![string match $tail_exclude [[lindex $order $position] getName]]} {
        break
      }
    }
    if {$position < 0} {
      utl::error FLW 933 "Chain $chain holds only excluded tail flops."
    }
    set tail [lindex $order $position]
    set order [concat [lreplace $order $position $position] [list $tail]]
  }
  lappend orders $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

foreach chain $chains order $orders {
  lassign $chain index previous load
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Hand the port from its tie cell to the last flop, and drop the tie cell
  # once it drives nothing.
  set tie_net [$load getNet]
  set tie [tie_driver $tie_net]
  $load disconnect
  if {[$load getObjectType] == $odb::dbITermObj} {
    $load connect $previous
  } else {
    set buffer [port_buffer $load]
    [$buffer findITerm A] connect $previous
    set out [odb::dbNet_create $block [string map {[ _ ] _} [$load getName]]buffered]
    [$buffer findITerm Y] connect $out
    $load connect $out
  }
  if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 930 "Chain $index: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]."
}
