# ============================================================================
# check_targets.tcl  Specification targets outside the sign-off command
# ============================================================================
# Usage: TARGETS_STEP=layout|timing ... openroad -no_init -exit scripts/check_targets.tcl
# (check_targets.sh sets the environment for each session)

set root [file dirname [file dirname [file normalize [info script]]]]
set failed 0

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Utilisation band and SLVT share as in check_floorplan.tcl. Outlines are held
# to 10% of the nominal width-to-height ratio either way.
array set limit {
    utilisation_low      45.0
    utilisation_high     55.0
    slvt_share_pct       25.0
    aspect_tolerance     0.10
    channel_um           12.0
    pin_spread_ps        15.0
    register_offset_ps   30.0
    ctl_offset_ps        30.0
    tree_fanout          64
}
array set outline {
    l1i_partition  {2 3}
    l1i_top        {4.5 1}
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set step     $::env(TARGETS_STEP)
set odb      $::env(TARGETS_ODB)
set database [expr {[string first "$root/" [file normalize $odb]] == 0
    ? [string range [file normalize $odb] [string length "$root/"] end] : $odb}]

proc report {check ok text} {
    global failed database
    puts [format "%-4s %-15s %s  \[%s\]" [expr {$ok ? "PASS" : "FAIL"}] $check $text $database]
    if {!$ok} { set failed 1 }
}

proc note {check text} {
    global database
    puts [format "%-4s %-15s %s  \[%s\]" "" $check $text $database]
}

proc finish {} {
    global failed step
    puts "END $step"
    exit $failed
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc flow_setting {name} {
    global root design
    set channel [open "$root/flow/$design/config.mk"]
    set text [read $channel]
    close $channel
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]
        || [string match {*$(*} $value]} {
        error "$name is not a plain setting in flow/$design/config.mk"
    }
    return $value
}

if {![file readable $odb]} {
    report database 0 "cannot read $odb"
    finish
}

# ============================================================================
# Layout
# ============================================================================
if {$step eq "layout"} {
    read_db $odb
    set block  [ord::get_db_block]
    set design [$block getName]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set core   [$block getCoreArea]

    set macros {}
    set cells  {}
    set physical 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
        } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            incr physical
        } else {
            lappend cells $inst
        }
    }

    # ------------------------------------------------------------------------
    # Utilisation
    # ------------------------------------------------------------------------
    # Area of the macros and their halos inside the core, on the grid that
    # their edges make
    if {[catch {flow_setting MACRO_PLACE_HALO} halo]} {
        report utilisation 0 $halo
        set halo {0 0}
    }
    lassign $halo halo_x halo_y
    set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
    lassign $core_box cx0 cy0 cx1 cy1
    set blocked {}
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {max($cx0, [um [$box xMin]] - $halo_x)}]
        set y0 [expr {max($cy0, [um [$box yMin]] - $halo_y)}]
        set x1 [expr {min($cx1, [um [$box xMax]] + $halo_x)}]
        set y1 [expr {min($cy1, [um [$box yMax]] + $halo_y)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lappend blocked [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set blocked_area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left  [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set bottom [lindex $ys $j]
            set top    [lindex $ys [expr {$j + 1}]]
            foreach box $blocked {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $left && $x1 >= $right && $y0 <= $bottom && $y1 >= $top} {
                    set blocked_area [expr {$blocked_area + ($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    set free_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $blocked_area}]

    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilisation [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 0.0}]
    set text [format "%.1f%% (%d cells, %.1f um2 over %.1f um2 free of macros and halos; %d filler and decap cells left out)" \
        $utilisation [llength $cells] $cell_area $free_area $physical]
    if {$design eq "l1i_partition"} {
        report utilisation [expr {[llength $cells] && $utilisation >= $limit(utilisation_low)
            && $utilisation <= $limit(utilisation_high)}] \
            "$text, target $limit(utilisation_low)-$limit(utilisation_high)%"
    } else {
        report utilisation [expr {[llength $cells] > 0}] "$text, reported only"
    }

    # ------------------------------------------------------------------------
    # Threshold mix
    # ------------------------------------------------------------------------
    set slvt 0
    set logic 0
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match TAPCELL* $name]} continue
        incr logic
        if {[string match *_SL $name]} { incr slvt }
    }
    set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
    report vt_mix [expr {$logic > 0 && $share <= $limit(slvt_share_pct)}] \
        [format "%.1f%% SLVT (%d of %d cells), at most %.0f%%" $share $slvt $logic $limit(slvt_share_pct)]

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    set width  [um [expr {[$die xMax] - [$die xMin]}]]
    set height [um [expr {[$die yMax] - [$die yMin]}]]
    set ratio  [expr {$height > 0 ? $width / $height : 0.0}]
    if {![info exists outline($design)]} {
        report outline 0 "no outline target for $design"
    } else {
        lassign $outline($design) nominal_width nominal_height
        set nominal [expr {double($nominal_width) / $nominal_height}]
        set low  [expr {$nominal * (1 - $limit(aspect_tolerance))}]
        set high [expr {$nominal * (1 + $limit(aspect_tolerance))}]
        report outline [expr {$ratio >= $low && $ratio <= $high}] \
            [format "die %.3f x %.3f um, width/height %.3f, target %s:%s (%.3f to %.3f)" \
            $width $height $ratio $nominal_width $nominal_height $low $high]
    }

    # ------------------------------------------------------------------------
    # Channels
    # ------------------------------------------------------------------------
    # From the die's west and south edges to the partitions, and between
    # neighbours in the row
    if {$design eq "l1i_top"} {
        set boxes {}
        set missing {}
        for {set index 0} {$index < 8} {incr index} {
            set inst [$block findInst u_cluster$index]
            if {$inst eq "NULL" || ![$inst isPlaced]} {
                lappend missing u_cluster$index
                continue
            }
            set box [$inst getBBox]
            lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
        if {[llength $missing]} {
            report channels 0 "not placed or missing: $missing"
        } else {
            set over {}
            set west [expr {[lindex $boxes 0 0] - [um [$die xMin]]}]
            if {$west < 0 || $west > $limit(channel_um)} { lappend over [format "west %.3f" $west] }
            set south {}
            set between {}
            for {set index 0} {$index < 8} {incr index} {
                set gap [expr {[lindex $boxes $index 1] - [um [$die yMin]]}]
                lappend south $gap
                if {$gap < 0 || $gap > $limit(channel_um)} {
                    lappend over [format "south of u_cluster%d %.3f" $index $gap]
                }
                if {$index == 7} break
                set gap [expr {[lindex $boxes [expr {$index + 1}] 0] - [lindex $boxes $index 2]}]
                lappend between $gap
                if {$gap < 0 || $gap > $limit(channel_um)} {
                    lappend over [format "u_cluster%d to u_cluster%d %.3f" $index [expr {$index + 1}] $gap]
                }
            }
            set text [format "west %.3f um, south %.3f to %.3f um, between partitions %.3f to %.3f um, at most %.0f um" \
                $west [tcl::mathfunc::min {*}$south] [tcl::mathfunc::max {*}$south] \
                [tcl::mathfunc::min {*}$between] [tcl::mathfunc::max {*}$between] $limit(channel_um)]
            if {[llength $over]} { set text "[join $over {, }] um out of range; $text" }
            report channels [expr {![llength $over]}] $text
        }
    }

    # ------------------------------------------------------------------------
    # Clock-path slew limits in the constraints
    # ------------------------------------------------------------------------
    # Comment lines are dropped and continuations joined, and a command counts
    # wherever it stands, also inside a branch.
    set sdc_dir $::env(TARGETS_SDC_DIR)
    set modes {func shift}
    set limited {}
    set readable 1
    foreach mode $modes {
        set sdc "$sdc_dir/${design}_$mode.sdc"
        if {[catch {open $sdc} channel]} {
            report sdc 0 "cannot read $sdc"
            set readable 0
            continue
        }
        set text [read $channel]
        close $channel
        regsub -all {\\\n} $text { } text
        foreach line [split $text "\n;"] {
            set line [string trim $line]
            if {[string index $line 0] eq "#"} continue
            if {[regexp {\mset_max_transition\M.*\s-clock_path\M} $line]} {
                lappend limited $mode
                note sdc "$mode: $line"
                break
            }
        }
    }
    set channel [open "$::env(TARGETS_OUT)/clock_path_modes" w]
    puts $channel [join $limited " "]
    close $channel
    if {$readable} {
        set files [join [lmap mode $modes { file tail "$sdc_dir/${design}_$mode.sdc" }] ", "]
        if {[llength $limited]} {
            report sdc 1 "clock-path slew limit in mode [join $limited { and }], measured in the timing sessions"
        } else {
            report sdc 1 "no set_max_transition -clock_path in $files, so no clock-path slew to measure"
        }
    }
    finish
}

# ============================================================================
# Timing, one corner and mode a session
# ============================================================================
set corner $::env(TARGETS_CORNER)
set mode   $::env(TARGETS_MODE)
set sdc    $::env(TARGETS_SDC)
set spef   $::env(TARGETS_SPEF)

define_corners $corner
foreach lib $::env(TARGETS_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $odb
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
note session "$design, corner $corner, mode $mode, [llength $::env(TARGETS_LIBS)] Liberty files"

# Every master with signal pins needs a timing view, macros above all
set unviewed {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[llength [get_lib_cells -quiet */$master]]} continue
    set dbmaster [[ord::get_db] findMaster $master]
    foreach mterm [$dbmaster getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend unviewed $master
            break
        }
    }
}
report views [expr {![llength $unviewed]}] [expr {[llength $unviewed]
    ? "no Liberty cell for [join $unviewed {, }]" : "every master with signal pins has a $corner view"}]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Clock-path slew limits are taken as the SDC sets them, with its variables
# resolved, on their way to the timer.
namespace eval ::targets { variable clock_path_limits {} }
rename ::set_max_transition ::targets::set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set transitions {}
        set words {}
        foreach word $args {
            if {$word in {-rise -fall}} {
                lappend transitions [string range $word 1 end]
            } elseif {![string match -* $word]} {
                lappend words $word
            }
        }
        if {![llength $transitions]} { set transitions {rise fall} }
        lassign $words value objects
        set clocks {}
        foreach object $objects {
            if {[string match *_p_Clock $object]} { lappend clocks [get_name $object] }
        }
        lappend ::targets::clock_path_limits [list $value $clocks $transitions]
    }
    uplevel 1 [list ::targets::set_max_transition {*}$args]
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    report sdc 0 "$sdc: $message"
    finish
}
if {[file readable $spef]} {
    read_spef $spef
    report spef 1 "parasitics from $spef"
    set extracted 1
} else {
    report spef 0 "$spef is missing, figures below rest on placement estimates"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set extracted 0
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A tree is built when no net of a clock's network drives more than a leaf
# cluster. Before the tree the clock port drives every sink.
set tree_built 1
set tree_text {}
foreach clock [all_clocks] {
    set largest 0
    set widest ""
    set nets [sta::find_clk_nets $clock]
    foreach net $nets {
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { incr loads }
        }
        if {$loads > $largest} {
            set largest $loads
            set widest [$net getName]
        }
    }
    if {$largest > $limit(tree_fanout) || ![llength $nets]} { set tree_built 0 }
    lappend tree_text "[get_name $clock] [llength $nets] nets, largest fanout $largest ($widest)"
}
report clock_tree $tree_built "[join $tree_text {; }], at most $limit(tree_fanout) for a built tree"

# ----------------------------------------------------------------------------
# Partition clock pins and register means
# ----------------------------------------------------------------------------
if {$design eq "l1i_top" && $mode eq "func"} {
    set trusted [expr {$tree_built && $extracted}]
    set lacking {}
    if {!$tree_built} { lappend lacking "no built tree" }
    if {!$extracted}  { lappend lacking "no SPEF" }
    set caveat [expr {$trusted ? "" : " ([join $lacking {, }])"}]

    set insertion ""
    set insertion_file "$::env(TARGETS_INSERTION_DIR)/clock_insertion_$corner.txt"
    if {[catch {open $insertion_file} channel]} {
        report insertion 0 "cannot read $insertion_file"
    } else {
        set line [string trim [read $channel]]
        close $channel
        if {[regexp {^(\S+) mean ([0-9.]+) min ([0-9.]+) max ([0-9.]+) registers ([0-9]+)$} $line \
                -> file_corner insertion minimum maximum registers] && $file_corner eq $corner} {
            note insertion "$corner: partition registers $insertion ps after the clock pin (min $minimum, max $maximum, $registers registers) from $insertion_file"
        } else {
            report insertion 0 "$insertion_file: no $corner line in the form '$corner mean M min M max M registers N': $line"
            set insertion ""
        }
    }

    foreach clock {clk clk_ctl} {
        set mean($clock) ""
        if {[catch {::clock_arrival::measure $clock} measured]} {
            report register_mean 0 "$corner: $measured"
            continue
        }
        set means [lindex $measured 2]
        if {[dict exists $means $corner]} { set mean($clock) [ps [dict get $means $corner]] }
    }
    set top_mean $mean(clk)
    set ctl_mean $mean(clk_ctl)

    set arrivals {}
    set offsets {}
    for {set index 0} {$index < 8} {incr index} {
        set pin [get_pins -quiet u_cluster$index/clk]
        set arrival ""
        if {[llength $pin]} {
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $times clk $corner]} { set arrival [ps [dict get $times clk $corner]] }
        }
        if {$arrival eq ""} {
            report clock_pins 0 "$corner: no clk arrival at u_cluster$index/clk"
            continue
        }
        lappend arrivals $arrival
        set text "$corner: u_cluster$index/clk at $arrival ps"
        if {$insertion ne "" && $top_mean ne ""} {
            set offset [expr {$arrival + $insertion - $top_mean}]
            lappend offsets $offset
            append text [format ", registers at %.1f ps, %+.1f ps from the top's registers" \
                [expr {$arrival + $insertion}] $offset]
        }
        note clock_pins $text
    }

    if {[llength $arrivals] == 8} {
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        report pin_spread [expr {$trusted && $spread <= $limit(pin_spread_ps)}] \
            [format "%s: eight clock pins from %.1f to %.1f ps, spread %.1f ps, at most %.0f ps%s" $corner \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread \
            $limit(pin_spread_ps) $caveat]
    }

    if {$top_mean eq ""} {
        report register_mean 0 "$corner: no propagated arrival at the top's clk registers"
    } elseif {$insertion eq ""} {
        report register_mean 0 "$corner: top's clk registers at $top_mean ps, no partition insertion delay to compare"
    } elseif {[llength $offsets] == 8} {
        set worst [lindex [lsort -real -decreasing [lmap offset $offsets { expr {abs($offset)} }]] 0]
        report register_mean [expr {$trusted && $worst <= $limit(register_offset_ps)}] \
            [format "%s: partitions' registers %+.1f to %+.1f ps from the top's clk registers at %.1f ps (pin arrival plus %.1f ps insertion), at most %.0f ps%s" \
            $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $top_mean \
            $insertion $limit(register_offset_ps) $caveat]
    } else {
        report register_mean 0 "$corner: [llength $offsets] of eight partition clock pins have an arrival"
    }

    if {$top_mean eq "" || $ctl_mean eq ""} {
        report ctl_mean 0 "$corner: no propagated arrival at the clk or clk_ctl registers"
    } else {
        set offset [expr {$ctl_mean - $top_mean}]
        report ctl_mean [expr {$trusted && abs($offset) <= $limit(ctl_offset_ps)}] \
            [format "%s: clk_ctl registers at %.1f ps, %+.1f ps from clk's %.1f ps, at most %.0f ps%s" \
            $corner $ctl_mean $offset $top_mean $limit(ctl_offset_ps) $caveat]
    }
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# Every pin of each limited clock's network: ports, buffers, gates and the
# clock pins of registers and macros.
if {$::env(TARGETS_SLEW)} {
    set limits $::targets::clock_path_limits
    if {![llength $limits]} {
        report clock_slew 0 "$mode $corner: the SDC names a clock-path limit, but reading it set none"
    }
    set clock_pins {}
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} { lappend clock_pins $pin }
    }
    foreach entry $limits {
        lassign $entry value clocks transitions
        if {![llength $clocks]} {
            report clock_slew 0 "$mode $corner: set_max_transition -clock_path $value names no clock"
            continue
        }
        foreach clock_name $clocks {
            set clock [get_clocks $clock_name]
            set members [dict create]
            foreach net [sta::find_clk_nets $clock] { dict set members [$net getName] 1 }
            set pins [get_property $clock sources]
            foreach pin $clock_pins {
                set net [$pin net]
                if {$net ne "NULL" && [dict exists $members [[sta::sta_to_db_net $net] getName]]} {
                    lappend pins $pin
                }
            }
            set worst 0.0
            set worst_pin ""
            set over {}
            foreach pin $pins {
                set slew [tcl::mathfunc::max {*}[lmap transition $transitions {
                    get_property $pin slew_max_$transition
                }]]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
                if {$slew > $value} { lappend over [list [get_full_name $pin] $slew] }
            }
            set over [lsort -real -decreasing -index 1 $over]
            set text [format "%s %s: %d pins of %s, worst %.1f ps at %s, limit %s ps (%s)" $mode $corner \
                [llength $pins] $clock_name $worst $worst_pin $value [join $transitions /]]
            if {[llength $over]} {
                set worst_five [lmap item [lrange $over 0 4] { format "%s %.1f" {*}$item }]
                append text [format "; %d over: %s" [llength $over] [join $worst_five {, }]]
            }
            if {!$extracted} { append text " (no SPEF)" }
            report clock_slew [expr {[llength $pins] && ![llength $over] && $extracted}] $text
        }
    }
}

finish
