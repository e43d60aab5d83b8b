# ============================================================================
# scan_stitch.tcl  Top-level scan chains by clock domain and location
# ============================================================================

# The top's own flops form four chains: scan_in/scan_out[32..34] for the clk
# domain, in three vertical stripes west to east, and [35] for the clk_ctl
# domain alone, so that no chain changes clock. Each chain runs down the west
# half of its stripe and back up the east half, so that both ends lie near
# the north edge. The partitions' chains [0..31] are wired in the RTL.

global block tail_exclude
set block [ord::get_db_block]

set core_chains    {32 33 34}
set control_chain  35
set tail_exclude   $::env(SCAN_TAIL_EXCLUDE)

# The clock port that reaches a pin, through clock gates and buffers
proc clock_port {iterm} {
    global block
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]
                  || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Chain ends: the net a chain's first flop reads and the pin its last flop
# drives, which is still held by a tie cell. Each end gets a port buffer
# where the port has none.
proc head_net {port} {
    global block
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set buffer [port_buffer $bterm]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block [string map {[ _ ] _} $port]buffered]
    [$buffer findITerm Y] connect $out
    return $out
}

source $::env(PROJECT_ROOT)/flow/scripts/port_buffer.tcl

proc tail_load {port} {
    global block
    set bterm [$block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

proc tie_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Serpentine order of a stripe: down its west half, up its east half, with a
# synchroniser's first stage kept off the end.
proc chain_order {flops} {
    global tail_exclude
    set flops  [lsort -integer -index 1 $flops]
    set middle [expr {[llength $flops] / 2}]
    set down   [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$middle - 1}]]]
    set up     [lsort -integer -increasing -index 2 [lrange $flops $middle end]]
    set order  [lmap flop [concat $down $up] {lindex $flop 0}]
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
        if {![string match $tail_exclude [[lindex $order $position] getName]]} break
    }
    if {$position < 0} {
        utl::error FLW 941 "A chain holds only synchroniser stages"
    }
    set tail [lindex $order $position]
    return [concat [lreplace $order $position $position] [list $tail]]
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------
set core_flops    {}
set control_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    switch -- [clock_port [$inst findITerm CLK]] {
        clk     { lappend core_flops    [list $inst $x $y] }
        clk_ctl { lappend control_flops [list $inst $x $y] }
        default { utl::error FLW 942 "Scan flop [$inst getName] is on no clock port" }
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set core_flops  [lsort -integer -index 1 $core_flops]
set core_count  [llength $core_flops]
set stripes     [llength $core_chains]
set plan {}
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$core_count * $stripe / $stripes}]
    set last  [expr {$core_count * ($stripe + 1) / $stripes - 1}]
    lappend plan [lindex $core_chains $stripe] [chain_order [lrange $core_flops $first $last]]
}
lappend plan $control_chain [chain_order $control_flops]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
foreach {index order} $plan {
    set load    [tail_load "scan_out\[$index\]"]
    set tie_net [$load getNet]
    set tie     [tie_driver $tie_net]
    if {$tie eq "NULL"} {
        utl::error FLW 943 "scan_out\[$index\] is not free: it is driven by more than a tie cell"
    }

    set previous [head_net "scan_in\[$index\]"]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The port passes from its tie cell to the last flop, and the tie cell
    # goes once it drives nothing else.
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
    utl::info FLW 940 "Chain $index: [llength $order] flops,\
        [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
