# ============================================================================
# hold_eco.tcl  Timing and slew ECO on the routed top
# ============================================================================

# The global route's parasitics still differ from the routed wires. On the
# extracted wires, each hold miss gets a delay cell at its capture pin, the
# cells of each setup miss's path get their SLVT twins, each load of a
# partition output still over the slew limit gets a repeater chain, drivers
# of nets over the slew limit are sized up or their far loads split off to
# a buffer of their own, a clock pin with a slow edge gets a leaf buffer,
# a port register far from the clk mean moves to another leaf, and
# repair_design mends the other slew and load misses. As in
# slew_eco.tcl, one session chooses these on a read-only database with the
# extraction read back as SPEF, and a second one (HOLD_ECO_APPLY) makes them,
# places the new cells with every other cell fixed, and routes what changed.
# The router leaves the routed nets alone in its first passes.
# The hold misses are found first in a session of the fast corner alone
# (HOLD_ECO_MISSES, with CORNERS=fast), as sign-off times it. With both
# corners loaded, FF hold read 10 ps better than sign-off's (run 38: -9.8
# against -20.2 ps), since the trees' arrivals at FF differ between the two
# kinds of session. The choosing session then reads the slow corner alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set cell_list $::env(RESULTS_DIR)/5_6_hold_eco.txt
set miss_list $::env(RESULTS_DIR)/5_6_hold_misses.txt
set block [ord::get_db_block]

if {[info exists ::env(HOLD_ECO_MISSES)]} {
    if {$::env(CORNERS) ne "fast"} {
        utl::error FLW 1010 "The hold misses need a session with CORNERS=fast alone."
    }
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_route_hold.spef
    # Where a sign-off run has judged this very database, its own extraction
    # of the corner is read instead (HOLD_ECO_FAST_SPEF): the flow's
    # extraction read FF hold up to 5 ps better than sign-off's (run 41:
    # -0.3 against -5.0 ps, and four of sign-off's nine misses above the
    # margin). The flow's own serves the apply session's repair_design.
    if {[info exists ::env(HOLD_ECO_FAST_SPEF)]} {
        read_spef $::env(HOLD_ECO_FAST_SPEF)
    } else {
        read_spef $::env(RESULTS_DIR)/5_route_hold.spef
    }

    # Each miss with the input pins of its path, from the endpoint back
    # Paths from a partition output are held to HOLD_ECO_PARTITION_MARGIN:
    # the partition's view carries no derate on the paths inside it, and
    # flat timing read such a path 17.5 ps short of hold at FF where the
    # top's sign-off passed it (run 41, u_cluster3's miss_addr[13] into
    # u_miss_arbiter.west_line[13]). Their slack is written less the
    # difference of the two margins, so that the choice takes the larger.
    # Paths from an input port are held to HOLD_ECO_PORT_MARGIN: this
    # session read them 5.5 ps better than sign-off, whose port budgets
    # count from the tree (run 41: +0.5 against -5.0 ps into
    # u_upload_table.launch_span_1[9]).
    # Each startpoint's worst path to a missing endpoint is a miss of its
    # own (up to HOLD_ECO_END_PATHS of them an endpoint). With the worst
    # path alone, a round's delay cell on that path's own branch left the
    # next startpoint's path the shortest: u_upload_table.launch_span_1[9]
    # missed in runs 41 to 43 from up_launch_count bits 7, 3 and 6 in turn,
    # and on run 43 eight of its ten bits' paths lay within the port margin.
    # The misses are written worst first, so that a later path through a
    # pin that already has a cell counts as covered by it.
    set misses [dict create]
    set outputs [get_pins -of_objects [get_cells -filter "ref_name == l1i_partition"] \
        -filter "direction == output"]
    foreach {kind objects margin} [list {} {} $::env(HOLD_ECO_MARGIN) \
            -through $outputs $::env(HOLD_ECO_PARTITION_MARGIN) \
            -from [all_inputs -no_clocks] $::env(HOLD_ECO_PORT_MARGIN)] {
        set offset [expr {$margin - $::env(HOLD_ECO_MARGIN)}]
        set options [list -path_delay min -group_path_count 4000 \
            -endpoint_path_count $::env(HOLD_ECO_END_PATHS) -unique_paths_to_endpoint \
            -slack_max $margin]
        if {$kind ne ""} {
            lappend options $kind $objects
        }
        foreach path [find_timing_paths {*}$options] {
            set endpoint [get_property $path endpoint]
            if {[get_property $endpoint is_port]} continue
            if {[get_property [get_cells -of_objects $endpoint] is_macro]} continue
            set slack [expr {[get_property $path slack] - $offset}]
            set name [get_full_name $endpoint]
            set key [list $name [get_full_name [get_property $path startpoint]]]
            if {[dict exists $misses $key] && [lindex [dict get $misses $key] 1] <= $slack} continue
            set pins {}
            foreach point [lreverse [get_property $path points]] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
                if {[get_property [get_cells -of_objects $pin] is_macro]} continue
                lappend pins [get_full_name $pin]
            }
            dict set misses $key [list $name $slack $pins]
        }
    }
    # Flat timing's misses
    # Flat timing read u_miss_arbiter.east_hold_line[0][13] 3.9 ps short of
    # hold at FF, from u_cluster6's miss_addr[13], where this session passed
    # it by the partition margin (run 43). The flat ECO's list of such paths
    # (HOLD_ECO_FLAT_MISSES, from flat_eco.tcl) joins at their flat slack.
    if {[info exists ::env(HOLD_ECO_FLAT_MISSES)]} {
        if {![file readable $::env(HOLD_ECO_FLAT_MISSES)]} {
            utl::error FLW 1019 "No flat miss list $::env(HOLD_ECO_FLAT_MISSES)"
        }
        set flat_handle [open $::env(HOLD_ECO_FLAT_MISSES)]
        foreach line [split [string trim [read $flat_handle]] "\n"] {
            if {$line eq ""} continue
            lassign $line name start slack pins
            set key [list $name $start]
            if {[dict exists $misses $key] && [lindex [dict get $misses $key] 1] <= $slack} continue
            dict set misses $key [list $name $slack $pins]
        }
        close $flat_handle
    }

    set handle [open $miss_list w]
    set count 0
    set ends {}
    foreach miss [lsort -real -index 1 [dict values $misses]] {
        puts $handle $miss
        dict set ends [lindex $miss 0] 1
        incr count
    }
    close $handle
    utl::info FLW 1011 "[dict size $ends] hold misses within their margin at FF, by $count\
        paths from their startpoints, worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

    # Port registers far from the clk register mean
    # Sign-off holds each register at the end of a port path within 50 ps of
    # the clk register mean. On run 40 u_predecode.beat_tag[4] read 51.9 ps
    # late at SS and 59.6 ps at FF, on a leaf of the register tree's level-5
    # branch 19 whose leaf and branch buffers the trim had already moved to
    # SLVT. A register more than PORT_REHANG_PS from the mean at FF, where
    # the skew is widest, moves to the leaf of the register tree within
    # PORT_REHANG_UM that brings it nearest the mean, if that leaf has fewer
    # than 16 clock pins, if the move brings it within PORT_REHANG_PS, and if
    # the paths that it launches keep HOLD_ECO_MARGIN of hold slack once its
    # clock comes earlier by the difference.
    source /opt/signoff/sdc.tcl
    source $::env(TOP_HOOKS_DIR)/port_registers.tcl
    proc arrival_ps {pin_name} {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
        if {![dict exists $arrival clk fast]} {
            return ""
        }
        return [expr {[dict get $arrival clk fast] * 1e12}]
    }
    set mean [expr {[dict get [lindex [::clock_arrival::measure clk] 2] fast] * 1e12}]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set arrival [arrival_ps [$inst getName]/Y]
        if {$net eq "NULL" || $arrival eq ""} continue
        lappend leaves [list $inst $net $arrival]
    }
    set rehang_handle [open $::env(RESULTS_DIR)/5_6_rehang.txt w]
    set rehung 0
    set limit_dbu [ord::microns_to_dbu $::env(PORT_REHANG_UM)]
    foreach name [port_register_clock_pins] {
        set arrival [arrival_ps $name]
        if {$arrival eq "" || abs($arrival - $mean) <= $::env(PORT_REHANG_PS)} continue
        set term [sta::sta_to_db_pin [get_pins $name]]
        set own [$term getNet]
        lassign [[$term getInst] getLocation] x y
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        set wire [expr {$arrival - [arrival_ps [get_full_name $driver]]}]
        set launch [lindex [find_timing_paths -from [get_cells -of_objects [get_pins $name]] \
            -path_delay min -group_path_count 1] 0]
        set launch_slack [expr {$launch eq "" ? 1e9 : [get_property $launch slack]}]
        set best ""
        foreach leaf $leaves {
            lassign $leaf inst net leaf_arrival
            if {$net eq $own || [llength [$net getITerms]] > 16} continue
            lassign [$inst getLocation] lx ly
            if {abs($lx - $x) + abs($ly - $y) > $limit_dbu} continue
            set moved [expr {$leaf_arrival + $wire}]
            if {abs($moved - $mean) > $::env(PORT_REHANG_PS)} continue
            if {$launch_slack - max(0.0, $arrival - $moved) < $::env(HOLD_ECO_MARGIN)} continue
            if {$best eq "" || abs($moved - $mean) < [lindex $best 1]} {
                set best [list [$inst getName] [expr {abs($moved - $mean)}] $moved]
            }
        }
        if {$best eq ""} {
            utl::warn FLW 1013 "$name: [format %+.1f [expr {$arrival - $mean}]] ps from the clk mean\
                at FF, no leaf within $::env(PORT_REHANG_UM) um brings it within $::env(PORT_REHANG_PS) ps"
            continue
        }
        puts $rehang_handle [list rehang $name [lindex $best 0]]
        utl::info FLW 1014 "$name: [format %+.1f [expr {$arrival - $mean}]] ps from the clk mean at FF,\
            to [lindex $best 0] for [format %+.1f [expr {[lindex $best 2] - $mean}]] ps"
        incr rehung
    }
    close $rehang_handle
    utl::info FLW 1015 "$rehung port registers moved to another leaf"
    exit
}

if {![info exists ::env(HOLD_ECO_APPLY)]} {
    if {$::env(CORNERS) ne "slow"} {
        utl::error FLW 1012 "The ECO's choice needs a session with CORNERS=slow alone."
    }
    set_propagated_clock [all_clocks]
    if {[info exists ::env(HOLD_ECO_SLOW_SPEF)]} {
        read_spef $::env(HOLD_ECO_SLOW_SPEF)
    } else {
        read_spef $::env(RESULTS_DIR)/5_route_hold.spef
    }

    # HB1xp67 adds about 9 ps at FF and 25 at SS, HB2xp67 18 and 50, HB4xp67
    # 50 and 150. The smallest cell that covers the miss is taken while the
    # setup slack at SS keeps 30 ps after it. Where the endpoint has no such
    # slack, the cell goes on the first pin back along the miss's path that
    # has it, since a short path often shares only its last gates with the
    # long ones (the class table's reads into the fill bus, run 30).
    set misses {}
    set handle [open $miss_list]
    foreach line [split [string trim [read $handle]] "\n"] {
        lappend misses {*}$line
    }
    close $handle

    set handle [open $cell_list w]
    set chosen 0
    set taken {}
    foreach {name slack pins} $misses {
        set need [expr {$::env(HOLD_ECO_MARGIN) - $slack}]
        set size ""
        foreach pin $pins {
            if {$pin in $taken} {
                set size shared
                break
            }
            set setup [get_property [get_pins $pin] slack_max]
            foreach {candidate fast slow} {1 9 25 2 18 50 4 50 150} {
                if {$setup - $slow < 30} break
                set size $candidate
                if {$fast >= $need} break
            }
            if {$size ne ""} break
        }
        if {$size eq "shared"} continue
        if {$size eq ""} {
            utl::warn FLW 983 "$name: hold [format %.1f $slack] ps, no setup slack for a delay cell on its path"
            continue
        }
        lappend taken $pin
        puts $handle [list cell $pin HB${size}xp67_ASAP7_75t_L]
        incr chosen
    }

    # SLVT twins on the setup misses' paths
    # Weak buffers on these paths were also sized up to BUFx6f in run 36, and
    # the larger input pins left 95 pins over the slew limit on the nets that
    # drive them, so buffers only get their twins.
    set twins {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            if {[get_property $cell is_macro]} continue
            set master [get_property $cell ref_name]
            if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
            if {[get_lib_cells -quiet */$twin] eq ""} continue
            dict set twins [get_full_name $cell] $twin
        }
    }
    dict for {name twin} $twins {
        puts $handle [list swap $name $twin]
    }

    # Nets over the slew limit
    # A net that an earlier round routed again can come back much longer in
    # the east column (run 38: place15928, a BUFx3 with 31 loads, 610 ps at
    # SS). Each load is held to its own limit: SLEW_ECO_LIMIT_PS, or
    # HOLD_ECO_PARTITION_SLEW_PS at a partition input, whose view allows 150
    # ps. The driver takes its SLVT twin, which keeps its footprint, or else
    # the smallest larger size in any threshold flavour that brings every
    # load under its limit scaled by HOLD_ECO_SIZE_SLEW_PS over
    # SLEW_ECO_LIMIT_PS, the room that the net's new route may take. Where no
    # size does, the wire's own delay dominates. Routing such nets again left
    # them over the limit (run 40: _15107_, net15929 and net16097, with 185
    # to 335 vias on 64 to 70 um), so the loads over their limit get a
    # buffer of their own at their centre (split), and a lone partition input
    # a repeater chain from its driver. A register, which is never resized,
    # gets the buffer at once.
    set scale [expr {double($::env(HOLD_ECO_SIZE_SLEW_PS)) / $::env(SLEW_ECO_LIMIT_PS)}]
    proc slew_limit {pin} {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "l1i_partition"} {
            return [sta::time_sta_ui [expr {$::env(HOLD_ECO_PARTITION_SLEW_PS) * 1e-12}]]
        }
        return [sta::time_sta_ui [expr {$::env(SLEW_ECO_LIMIT_PS) * 1e-12}]]
    }
    # Loads over their limit scaled by the given factor
    proc loads_over {net factor} {
        set over {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $factor * [slew_limit $pin]} {
                lappend over $pin
            }
        }
        return $over
    }
    proc barred {name} {
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                return 1
            }
        }
        return 0
    }
    proc centre {pins} {
        set xs {}
        set ys {}
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        set n [llength $xs]
        return [list [format %.3f [ord::dbu_to_microns [expr {round([::tcl::mathop::+ {*}$xs] / double($n))}]]] \
            [format %.3f [ord::dbu_to_microns [expr {round([::tcl::mathop::+ {*}$ys] / double($n))}]]]]
    }
    set sizes {}
    set splits {}
    set slew_chains {}
    foreach net [get_nets -hierarchical *] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [get_property $driver clocks] ne ""} continue
        set over [loads_over $net 1.0]
        if {$over eq ""} continue
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_macro]} continue
        set master [get_property $cell ref_name]
        set size ""
        if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] && \
                [regexp {^([A-Za-z0-9]+)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> family flavour]} {
            set area [get_property [lindex [get_lib_cells */$master] 0] area]
            set larger {}
            regsub {_(L|R)$} $master {_SL} twin
            if {$twin ne $master && [get_lib_cells -quiet */$twin] ne ""} {
                dict set larger $twin 0.0
            }
            foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_*] {
                set name [get_name $lib_cell]
                if {![barred $name] && [get_property $lib_cell area] > $area} {
                    dict set larger $name [get_property $lib_cell area]
                }
            }
            foreach {name cell_area} [lsort -real -stride 2 -index 1 $larger] {
                replace_cell $cell $name
                if {[loads_over $net $scale] eq ""} {
                    set size $name
                    break
                }
            }
            replace_cell $cell $master
        }
        if {$size ne ""} {
            lappend sizes [list [[sta::sta_to_db_inst $cell] getName] $size]
        } elseif {[llength $over] == 1 && [get_property [get_cells -of_objects $over] ref_name] eq "l1i_partition"} {
            lappend slew_chains [list [get_full_name $driver] [get_full_name $over]]
        } else {
            lappend splits [list $::env(HOLD_ECO_SPLIT_BUFFER) {*}[centre $over] \
                {*}[lmap pin $over {get_full_name $pin}]]
        }
    }

    # Clock pins over the slew limit
    # The fourth round routed the leaf of u_predecode.g_class[64] again and
    # it came back with 182 um of wire and 159 vias for 44 um between its
    # pins: its far register read 201 ps at SS and 198 ps at TT against 60 ps
    # (run 40). Given a leaf buffer of its own, that register passed, and the
    # leaf, routed again for its other three registers, came back with 173 um
    # and 166 vias and left two of them at 92 ps at SS and 87 ps at TT (run
    # 41). Clock pins read about 4 ps slower at SS than at TT. Every clock
    # pin of a leaf that has one over HOLD_ECO_CLOCK_SPLIT_PS at SS gets a
    # leaf buffer beside it, so that the leaf's registers stay alike in
    # delay; pins within 8 um of each other share one.
    set clock_limit [sta::time_sta_ui [expr {$::env(HOLD_ECO_CLOCK_SPLIT_PS) * 1e-12}]]
    set slow_leaves {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin direction] ne "input" || [get_property [get_cells -of_objects $pin] is_macro]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $clock_limit} continue
        set net [get_nets -of_objects $pin]
        dict set slow_leaves [get_full_name $net] $net
    }
    set clock_splits 0
    set group_dbu [ord::microns_to_dbu 8]
    dict for {net_name net} $slow_leaves {
        set groups {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {![string match */CLK [get_full_name $pin]]} continue
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] x y members
                if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) <= $group_dbu} {
                    lset groups $index [list $x $y [concat $members [list $pin]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list [$box xCenter] [$box yCenter] [list $pin]]
            }
        }
        foreach group $groups {
            set members [lindex $group 2]
            lappend splits [list $::env(HOLD_ECO_CLOCK_BUFFER) {*}[centre $members] \
                {*}[lmap pin $members {get_full_name $pin}]]
            incr clock_splits
        }
    }
    foreach size $sizes {
        puts $handle [list size {*}$size]
    }
    foreach split $splits {
        puts $handle [list split {*}$split]
    }
    foreach chain $slew_chains {
        puts $handle [list chain {*}$chain]
    }

    # Port registers moved to another leaf, as the session of the misses chose
    set rehang_handle [open $::env(RESULTS_DIR)/5_6_rehang.txt]
    set rehangs [split [string trim [read $rehang_handle]] "\n"]
    close $rehang_handle
    foreach line $rehangs {
        puts $handle $line
    }

    # Nets that the extraction finds open
    # A clock leaf came out of a round open at one register's clock pin (run
    # 38, the leaf of u_predecode.g_class[107], found by sign-off's routing
    # and LVS checks), which the router did not report. Every net with a
    # partly annotated driver is routed again.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set open_nets {}
    set partial 0
    foreach line [split $annotation "\n"] {
        if {[string match "Found * partially unannotated drivers." $line]} {
            set partial 1
        } elseif {[string match "Found *" $line]} {
            set partial 0
        } elseif {$partial && [regexp {^ (\S+)$} $line -> pin_name]} {
            set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
            lappend open_nets [$net getName]
            puts $handle [list reroute [$net getName]]
        }
    }

    # Partition outputs still over the slew limit
    set limit [sta::time_sta_ui [expr {$::env(SLEW_ECO_LIMIT_PS) * 1e-12}]]
    set chains 0
    foreach buffer [get_cells -quiet partition_out_*] {
        set driver [get_pins -of_objects $buffer -filter "direction == output"]
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            if {[get_property $load slew_max] <= $limit} continue
            puts $handle [list chain [get_full_name $driver] [get_full_name $load]]
            incr chains
        }
    }

    # Nets with the last route's markers
    # A marker against a supply shape came back at the same place after the
    # net was routed again (run 34: an OA22x2 pin under a VSS via stack), so
    # the cells of that net near the marker are moved as well.
    set reroutes {}
    set nudges {}
    foreach report [list $::env(REPORTS_DIR)/5_6_hold_eco_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt] {
        if {![file exists $report]} continue
        set marker_handle [open $report]
        set signal ""
        set supply 0
        foreach line [split [read $marker_handle] "\n"] {
            if {[string match *srcs:* $line]} {
                set signal ""
                set supply 0
                foreach source [lrange [split [string trim $line]] 1 end] {
                    if {![string match net:* $source]} continue
                    set net_name [string range $source 4 end]
                    if {$net_name in {VDD VSS}} {
                        set supply 1
                    } else {
                        set signal $net_name
                        if {$net_name ni $reroutes} {
                            lappend reroutes $net_name
                        }
                    }
                }
            } elseif {$supply && $signal ne "" && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
                set x [ord::microns_to_dbu $x]
                set y [ord::microns_to_dbu $y]
                foreach term [[$block findNet $signal] getITerms] {
                    set box [$term getBBox]
                    set inst [[$term getInst] getName]
                    if {abs([$box xMin] - $x) < 1000 && abs([$box yMin] - $y) < 1000 && $inst ni $nudges} {
                        lappend nudges $inst
                    }
                }
            }
        }
        close $marker_handle
        break
    }
    foreach net_name $reroutes {
        puts $handle [list reroute $net_name]
    }
    foreach inst_name $nudges {
        puts $handle [list nudge $inst_name]
    }

    # Weak drivers that flat timing sizes up (flat_eco.tcl), where this
    # session left their cells alone
    set flat_sizes 0
    if {[info exists ::env(HOLD_ECO_FLAT_SIZES)]} {
        if {![file readable $::env(HOLD_ECO_FLAT_SIZES)]} {
            utl::error FLW 1020 "No flat size list $::env(HOLD_ECO_FLAT_SIZES)"
        }
        set taken_cells [concat [dict keys $twins] [lmap size $sizes {lindex $size 0}]]
        set flat_handle [open $::env(HOLD_ECO_FLAT_SIZES)]
        foreach line [split [string trim [read $flat_handle]] "\n"] {
            lassign $line kind name master
            if {$kind ne "size" || $name in $taken_cells} continue
            puts $handle [list size $name $master]
            incr flat_sizes
        }
        close $flat_handle
    }

    close $handle
    utl::info FLW 1021 "$flat_sizes drivers sized up for flat timing"
    utl::info FLW 984 "$chosen delay cells, [dict size $twins] SLVT twins,\
        [llength $sizes] drivers sized up, [llength $splits] loads split ($clock_splits at clock pins),\
        [llength $slew_chains] partition inputs chained, [llength $rehangs] port registers moved,\
        [llength $open_nets] open nets,\
        $chains repeater chains,\
        [llength $reroutes] nets with markers and\
        [llength $nudges] cells beside supply markers chosen"
    exit
}

# Fillers out, every placed cell fixed
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
# By name, since a netlist patch below removes cells, and a removed cell's
# handle must not be used again (run 47's first apply wrote to freed cells
# here and then hung in the filler placement)
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed [$inst getName]
        $inst setPlacementStatus FIRM
    }
}

# The extraction of the choosing session, for repair_design below
read_spef $::env(RESULTS_DIR)/5_route_hold.spef

# Nets of a cell that is moved or given another master
# Its clock net is routed again too. repair_design gave two class table
# registers an SDFHx2 for slew, their clock pins moved, and the clock leaves'
# old wires no longer reached them (runs 38 and 39, found open by sign-off).
# Registers are now barred from repair_design below, so this matters for a
# register that is nudged.
proc moved_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

# Delay cells and the nets they split
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source $::env(TOP_HOOKS_DIR)/repeaters.tcl
set handle [open $cell_list]
set added 0
set swapped 0
set changed {}
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    switch [lindex $line 0] {
        cell {
            lassign $line kind name master
            set pin [get_pins $name]
            lappend changed [[sta::sta_to_db_pin $pin] getNet]
            insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins $pin \
                -buffer_name route_hold_eco_$added -net_name route_hold_eco_net_$added
            incr added
        }
        swap {
            lassign $line kind name twin
            [sta::sta_to_db_inst [get_cells $name]] swapMaster [[ord::get_db] findMaster $twin]
            incr swapped
        }
        size {
            lassign $line kind name master
            set inst [$block findInst $name]
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setPlacementStatus PLACED
            lappend changed {*}[moved_nets $inst]
            incr swapped
        }
        reroute {
            set net [$block findNet [lindex $line 1]]
            if {$net eq "NULL"} {
                utl::error FLW 1042 "No net [lindex $line 1] to route again"
            }
            lappend changed $net
        }
        netlist {
            # the final RTL drop's patch (final_eco.tcl). It removes cells and
            # nets, so it comes first in the list: handles that earlier lines
            # took could point at removed nets.
            source $::env(TOP_HOOKS_DIR)/final_eco.tcl
            lappend changed {*}[apply_netlist_patch [lindex $line 1]]
        }
        partition {
            # the final partition's view (final_eco.tcl)
            source $::env(TOP_HOOKS_DIR)/final_eco.tcl
            final_partition_master [lindex $line 1]
        }
        nudge {
            # four placement sites to the east, legalised below
            set inst [$block findInst [lindex $line 1]]
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 4 * [[[$inst getMaster] getSite] getWidth]}] $y
            lappend changed {*}[moved_nets $inst]
        }
        split {
            # a buffer at the given place for the listed loads of one net
            set loads [get_pins [lrange $line 4 end]]
            set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
            lappend changed $net
            insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $line 1]] 0] -load_pins $loads \
                -location [lrange $line 2 3] -buffer_name route_split_$added -net_name route_split_net_$added
            set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
            $new_net setSigType [$net getSigType]
            lappend changed $new_net
            incr added
        }
        rehang {
            # a register's clock pin moved to another leaf
            lassign $line kind pin_name leaf_name
            set term [sta::sta_to_db_pin [get_pins $pin_name]]
            set old_net [$term getNet]
            set new_net [[[$block findInst $leaf_name] findITerm Y] getNet]
            $term disconnect
            $term connect $new_net
            lappend changed $old_net $new_net
            incr swapped
        }
        chain {
            lassign $line kind driver load
            set driver [get_pins $driver]
            lappend changed [[sta::sta_to_db_pin $driver] getNet]
            incr added [repeater_chain $driver [get_pins $load] route_repeater]
        }
        default {
            utl::error FLW 986 "Unknown line in $cell_list: $line"
        }
    }
}
close $handle

# Slew and load on the extracted wires
# The slew swap ahead of this round leaves pins over the limit that no SLVT
# twin mends (10 on run 36). repair_design reads the extraction of every
# untouched net. The cells that it adds or resizes are placed again and
# their nets routed again. The delay cells are barred again first: with
# them free, repair_design buffered long wires with HB1xp67 cells, one of
# which drove 30 fF at a 731 ps slew (run 37, first apply). The flow's
# barred cells are barred again too, since this session does not read them:
# repair_design resized two class table registers to SDFHx2 (runs 38 and
# 39), which moved their clock pins, and a clock leaf routed again in the ECO
# came back with 65 ps of wire (run 40).
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $::env(DONT_USE_CELLS)
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
repair_design -slew_margin $::env(HOLD_ECO_SLEW_MARGIN) -cap_margin $::env(HOLD_ECO_SLEW_MARGIN)
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} continue
    $inst setPlacementStatus PLACED
    lappend changed {*}[moved_nets $inst]
    incr repaired
}
utl::info FLW 989 "repair_design added or resized $repaired cells"
detailed_placement

# Cells beside the moved, added or resized ones
# A pin beside such a cell can lose the access point that its old wire used,
# and the router then stops (DRT-1231 at the SE pin of
# u_predecode.g_class[29].entry_class[1], run 36). The nets of the cells that
# share a row with a changed cell within 0.5 um are routed again too.
set margin [ord::microns_to_dbu 0.5]
set rows [dict create]
set touched {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend touched $inst
    }
}
set neighbours 0
foreach inst $touched {
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x0 x1 other
        if {$other eq $inst || $x1 < [$box xMin] - $margin || $x0 > [$box xMax] + $margin} continue
        foreach term [$other getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                lappend changed [$term getNet]
            }
        }
        incr neighbours
    }
}
utl::info FLW 987 "[llength $touched] cells changed, nets of $neighbours neighbours routed again"

foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
filler_placement $::env(FILL_CELLS)
global_connect

# Pins that an earlier try of this round left without access point
# The router can stop with DRT-1231 at a pin of an untouched net once the
# wires around it have changed (run 36). Its net is routed again here.
set no_access_file $::env(RESULTS_DIR)/5_6_no_access.txt
if {[file exists $no_access_file]} {
    set no_access_handle [open $no_access_file]
    foreach pin_name [split [string trim [read $no_access_handle]] "\n"] {
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        lappend changed [[$inst findITerm [file tail $pin_name]] getNet]
    }
    close $no_access_handle
}

# The split nets lose their wires and are routed again with the new ones
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M7 $::env(GRT_LAYER_ADJUST)
set_global_routing_layer_adjustment M2 $::env(GRT_M2_ADJUST)
set_global_routing_layer_adjustment M3 $::env(GRT_M3_ADJUST)
global_route -congestion_iterations 30 -allow_congestion
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_6_hold_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    set log_handle [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log_handle]]
    close $log_handle
    set no_access_handle [open $no_access_file a]
    foreach {match pin_name} $pins {
        puts $no_access_handle $pin_name
    }
    close $no_access_handle
    utl::error FLW 988 "Router stopped ($message), [expr {[llength $pins] / 2}] pins without access\
        point added to $no_access_file: run the stage again"
}
file delete $no_access_file
utl::info FLW 985 "$added cells added, $swapped swapped or sized, $fillers fillers replaced"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
