# ============================================================================
# clock_trunk.tcl  Partition clock trunk and tree balance of the top
# ============================================================================

# Sourced by post_cts.tcl once the register and clk_ctl trees are built and
# tree_centres.tcl has been read, with the partitions' and filter banks'
# clock pins taken off the clock by pre_cts.tcl (::bank_clock_pins).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc pin_arrival {name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrival clk $corner]} {
        utl::error FLW 937 "No $corner arrival of clk at $name: $arrival"
    }
    return [dict get $arrival clk $corner]
}

proc register_mean {clock corner} {
    return [dict get [lindex [::clock_arrival::measure $clock] 2] $corner]
}

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------
# A one-dimensional H-tree along the south edge of the north strip: the root
# above the clock pin, one buffer for each half and each pair of partitions,
# and a tap beside each partition's clock pin in the middle of its north edge.
# Equal wire at every level keeps the eight taps together without tuning.
set partition_pins {}
foreach entry $::bank_clock_pins {
    set name [lindex $entry 0]
    if {[[[$block findInst $name] getMaster] getName] ne "l1i_partition"} continue
    lappend partition_pins $name
}
set partition_pins [lsort -dictionary $partition_pins]
if {[llength $partition_pins] != 8} {
    utl::error FLW 930 "Expected eight partition clock pins, found [llength $partition_pins]."
}

set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set tap_master   [[ord::get_db] findMaster $::env(TOP_TAP_BUFFER)]

set pin_x {}
foreach name $partition_pins {
    set box [[[$block findInst $name] findITerm clk] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMax]
}
set trunk_y [expr {$pin_y + round($::env(TOP_TRUNK_OFFSET) * $dbu)}]
set clock_port_net [[$block findBTerm clk] getNet]

proc trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return $out
}

proc mean_of {values} {
    return [expr {round(([tcl::mathop::+ {*}$values]) / double([llength $values]))}]
}

set root_x [mean_of $pin_x]
set root_net [trunk_buffer clk_trunk_root $trunk_master $root_x $trunk_y $clock_port_net]
for {set half 0} {$half < 2} {incr half} {
    set half_x [mean_of [lrange $pin_x [expr {4 * $half}] [expr {4 * $half + 3}]]]
    set half_net [trunk_buffer clk_trunk_half$half $trunk_master $half_x $trunk_y $root_net]
    for {set pair 0} {$pair < 2} {incr pair} {
        set first [expr {4 * $half + 2 * $pair}]
        set pair_x [mean_of [lrange $pin_x $first [expr {$first + 1}]]]
        set pair_net [trunk_buffer clk_trunk_pair[expr {$first / 2}] $trunk_master $pair_x $trunk_y $half_net]
        foreach index [list $first [expr {$first + 1}]] {
            set name [lindex $partition_pins $index]
            set tap_net [trunk_buffer clk_tap$index $tap_master [lindex $pin_x $index] $trunk_y $pair_net]
            [[$block findInst $name] findITerm clk] connect [$block findNet [$tap_net getName]]
        }
    }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register tree behind the partitions
# ----------------------------------------------------------------------------
# A partition's registers are clocked its own insertion delay after its clock
# pin, as the partition's timing views were written. The trunk cannot arrive
# earlier than its buffers and wire allow, so the top's register tree is
# delayed at its root by buffers until its mean arrival meets the
# partitions' register mean (pin arrival plus insertion). Chains of buffers
# and trees scale differently from the fast to the slow corner, so each
# count is the one with the smallest worse difference over both corners.
set corners {fast slow}
set insertion {}
foreach corner $corners {
    set insertion_file $::env(PARTITION_DIR)/clock_insertion_$corner.txt
    if {![file exists $insertion_file]} {
        utl::error FLW 931 "$insertion_file is missing: write the partition's views first."
    }
    set handle [open $insertion_file]
    regexp {mean ([0-9.]+)} [read $handle] -> insertion_ps
    close $handle
    dict set insertion $corner [expr {$insertion_ps * 1e-12}]
}

proc partition_registers {pins insertion corner} {
    set arrivals {}
    foreach name $pins {
        lappend arrivals [pin_arrival $name/clk $corner]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [dict get $insertion $corner]}]
}

# Routed shifts
# The placement estimate misses how the routed wires shift the trees against
# each other. On run 36, the same database estimated and then extracted once
# routed read the partitions' registers 34 ps (SS) and 22 ps (FF) later
# against the top's registers, mostly on the trunk's 200 um legs from its
# root to its halves, and the clk_ctl registers 30 ps (SS) and 32 ps (FF)
# earlier. Each side is balanced as it will read once routed.
proc routed {shift what corner} {
    return [expr {[{*}$what $corner] + [dict get $shift $corner] * 1e-12}]
}

# {corner seconds}: how much later the reference is than the delayed side
proc lag {reference delayed corners} {
    set found {}
    foreach corner $corners {
        dict set found $corner [expr {[{*}$reference $corner] - [{*}$delayed $corner]}]
    }
    return $found
}

set delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]

# Delay one side by a buffer in front of each load of its port, the
# instances in keep aside, for as long as the next step is expected to
# reduce the worse lag and does. The first step is taken as 12 ps fast and
# 19 ps slow. One buffer driving all the register side's loads from the port
# moved it by more than twice that (run 37), so each load gets its own.
proc delay_root {port keep reference delayed corners master} {
    set block [ord::get_db_block]
    set lags [lag $reference $delayed $corners]
    set step {fast 12e-12 slow 19e-12}
    set count 0
    while {1} {
        set next {}
        dict for {corner value} $lags {
            dict set next $corner [expr {$value - [dict get $step $corner]}]
        }
        if {[worse_lag $next] >= [worse_lag $lags]} break
        set buffers {}
        foreach term [[[$block findBTerm $port] getNet] getITerms] {
            if {![$term isInputSignal] || [[$term getInst] getName] in $keep} continue
            lappend buffers [delay_pin $term $master ${port}_delay[llength [$block getInsts]]]
        }
        estimate_parasitics -placement
        set now [lag $reference $delayed $corners]
        if {[worse_lag $now] > [worse_lag $lags]} {
            foreach buffer $buffers {
                remove_delay $buffer
            }
            estimate_parasitics -placement
            break
        }
        dict for {corner value} $now {
            dict set step $corner [expr {[dict get $lags $corner] - $value}]
        }
        set lags $now
        incr count
        if {$count > 60} {
            utl::error FLW 932 "$port: 60 delay steps did not balance the tree."
        }
    }
    return [list $count $lags]
}

proc lags_text {lags} {
    set text {}
    dict for {corner value} $lags {
        lappend text "[ps $value] ps $corner"
    }
    return [join $text ", "]
}

# Registers first, then the trunk if the registers end up later
set trunk_shift [dict create slow $::env(TRUNK_ROUTED_SHIFT_SLOW) fast $::env(TRUNK_ROUTED_SHIFT_FAST)]
set ctl_shift [dict create slow $::env(CTL_ROUTED_SHIFT_SLOW) fast $::env(CTL_ROUTED_SHIFT_FAST)]
set partitions [list routed $trunk_shift [list partition_registers $partition_pins $insertion]]
set registers  [list register_mean clk]
lassign [delay_root clk clk_trunk_root $partitions $registers $corners $delay_master] count lags
utl::info FLW 933 "Register tree: $count delay steps, partitions' registers later by [lags_text $lags]."

set root_loads {}
foreach term [$clock_port_net getITerms] {
    if {[$term isInputSignal] && [[$term getInst] getName] ne "clk_trunk_root"} {
        lappend root_loads [[$term getInst] getName]
    }
}
lassign [delay_root clk $root_loads $registers $partitions $corners $delay_master] count lags
utl::info FLW 934 "Partition trunk: $count delay steps, top registers later by [lags_text $lags]."

# clk_ctl on the same mean
lassign [delay_root clk_ctl {} $registers [list routed $ctl_shift [list register_mean clk_ctl]] $corners \
    $delay_master] count lags
utl::info FLW 935 "clk_ctl tree: $count delay steps, clk registers later by [lags_text $lags]."
detailed_placement
estimate_parasitics -placement
