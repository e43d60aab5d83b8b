# ============================================================================
# trunk_trim.tcl  Threshold swaps on the routed partition clock trunk
# ============================================================================

# The trunk's legs are balanced as wire of equal length, but once routed
# they differ. On run 37 the leg from the root to the west half read 64 ps
# and the one to the east half 82 ps at SS after the detailed route, and 66
# and 93 ps after the ECO round, so the eight partition clock pins spread 34
# ps at SS against a limit of 15 ps. The clk_ctl registers read 39.6 ps
# before the clk registers at FF (limit 30 ps) and 1.4 ps at SS, since a
# chain of buffers scales more between the corners than the wire-heavy
# register tree. Trunk buffers, taps and the buffers of clk_ctl's delay chain
# take their RVT, LVT or SLVT variant here, which keeps every footprint, pin
# and wire. A session for each corner (TRUNK_TRIM_CORNER, with CORNERS set
# to that corner alone) reads how each swap moves the clock arrivals on the
# extracted wires of a read-only database. With both corners loaded, the
# fast corner's means read up to 10 ps earlier than in a session of its own,
# as sign-off and the targets check run it (run 37). A last session
# (TRUNK_TRIM_APPLY) chooses the swaps from both tables and makes them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set trim_list $::env(RESULTS_DIR)/5_8_trunk_trim.txt
set corners {slow fast}

# ----------------------------------------------------------------------------
# Choice and swaps
# ----------------------------------------------------------------------------
# Each table holds, for one corner, the eight partition clock pins' arrivals
# with the partition insertion delay added, the mean of the top's clk
# registers and that of the clk_ctl registers, first as routed and then for
# each single swap. Swaps are taken to add up.
if {[info exists ::env(TRUNK_TRIM_APPLY)]} {
    set base [dict create]
    set moves [dict create]
    foreach corner $corners {
        set handle [open $::env(RESULTS_DIR)/5_8_trunk_trim_$corner.txt]
        foreach line [split [string trim [read $handle]] "\n"] {
            lassign $line name master values
            if {$name eq "routed"} {
                dict set base $corner $values
            } else {
                dict set moves $name $master $corner $values
            }
        }
        close $handle
    }
    dict for {name options} $moves {
        dict for {master values} $options {
            if {[dict size $values] != [llength $corners]} {
                dict unset moves $name $master
            }
        }
    }
    set chain_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_ctl_delay* [$inst getName]]} {
            lappend chain_cells [$inst getName]
        }
    }
    set chain_cells [lsort -dictionary $chain_cells]
    set routed_chain {R 0 SL 0}
    foreach cell_name $chain_cells {
        set master [[[[ord::get_db_block] findInst $cell_name] getMaster] getName]
        if {[regexp {_ASAP7_75t_(R|SL)$} $master -> flavour]} {
            dict incr routed_chain $flavour
        }
    }

    # Sum over both corners of the pins' spread and of how far the spread,
    # the partitions' register mean, the clk_ctl register mean and each
    # followed port register stray beyond 12, 25, 25 and 45 ps, four times
    # over (ps). Each port register counts on its own: with the worst alone,
    # a swap of another register's leaf showed no gain, and run 39's search
    # stopped at 51.9 ps.
    proc trim_cost {state} {
        upvar #0 base base moves moves corners corners
        set cost 0.0
        set report {}
        foreach corner $corners {
            set values [dict get $base $corner]
            # Each change adds count times the difference of two rows. A
            # chain buffer's rows are taken against its LVT one.
            set changes {}
            dict for {name master} $state {
                if {$name eq "chain"} {
                    foreach flavour {R SL} {
                        lappend changes chain $flavour L \
                            [expr {[dict get $master $flavour] - [dict get $::routed_chain $flavour]}]
                    }
                } else {
                    lappend changes $name $master "" 1
                }
            }
            foreach {name master from count} $changes {
                if {![dict exists $moves $name $master]} continue
                set delta [dict get $moves $name $master $corner]
                set routed [dict get $base $corner]
                if {$from ne ""} {
                    set routed [dict get $moves $name $from $corner]
                }
                set values [lmap value $values after $delta before $routed {
                    expr {$value + $count * ($after - $before)}
                }]
            }
            set pins [lrange $values 0 7]
            lassign [lrange $values 8 9] top control
            set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
            set worst 0.0
            foreach pin $pins {
                if {abs($pin - $top) > abs($worst)} {
                    set worst [expr {$pin - $top}]
                }
            }
            set ctl [expr {$control - $top}]
            set port 0.0
            set excess 0.0
            foreach arrival [lrange $values 10 end] {
                if {abs($arrival - $top) > abs($port)} {
                    set port [expr {$arrival - $top}]
                }
                set excess [expr {$excess + max(0.0, abs($arrival - $top) - 45)}]
            }
            set cost [expr {$cost + $spread + 4 * max(0.0, $spread - 12) \
                + 4 * max(0.0, abs($worst) - 25) + 4 * max(0.0, abs($ctl) - 25) + 4 * $excess}]
            lappend report [format "%s spread %.1f ps, partitions' registers up to %+.1f ps,\
                clk_ctl's %+.1f ps and port registers up to %+.1f ps from the top's" \
                $corner $spread $worst $ctl $port]
        }
        return [list $cost [join $report "; "]]
    }

    # Greedy choice
    # The state maps each swapped trunk cell to its master, and the chain to
    # how many of its buffers take RVT and how many SLVT. Both flavours are
    # needed there: one RVT buffer moved clk_ctl by +2.3 ps at FF and +7.4
    # ps at SS, one SLVT buffer by -0.8 and -3.7 ps (run 43), so that only
    # a mix brings it later at FF without bringing it later at SS. Each step
    # takes the one change that lowers the cost most, until none lowers it
    # by 0.5 ps.
    set state [dict create]
    if {[dict exists $moves chain R] && [dict exists $moves chain SL] && [dict exists $moves chain L]} {
        dict set state chain $routed_chain
    }
    lassign [trim_cost $state] cost before
    while {1} {
        set best_cost $cost
        set best ""
        dict for {name options} $moves {
            dict for {master values} $options {
                set trials {}
                if {$name eq "chain"} {
                    # Steps of both flavours at once, since either alone
                    # raises the cost at one corner
                    if {$master ne "R"} continue
                    set counts [dict get $state chain]
                    foreach slow_step {-1 0 1} {
                        foreach fast_step {-2 -1 0 1 2} {
                            set next [list R [expr {[dict get $counts R] + $slow_step}] \
                                SL [expr {[dict get $counts SL] + $fast_step}]]
                            if {$next eq $counts || [dict get $next R] < 0 || [dict get $next SL] < 0 \
                                    || [dict get $next R] + [dict get $next SL] > [llength $chain_cells]} continue
                            lappend trials [dict replace $state chain $next]
                        }
                    }
                } else {
                    lappend trials [dict replace $state $name $master] [dict remove $state $name]
                }
                foreach trial $trials {
                    set trial_cost [lindex [trim_cost $trial] 0]
                    if {$trial_cost < $best_cost - 0.5} {
                        set best_cost $trial_cost
                        set best $trial
                    }
                }
            }
        }
        if {$best eq ""} break
        set state $best
        set cost $best_cost
    }

    # Swaps
    set handle [open $trim_list w]
    set swapped 0
    set swaps {}
    dict for {name master} $state {
        if {$name ne "chain"} {
            lappend swaps $name $master
            continue
        }
        # The chain's first buffers take RVT, the next ones SLVT, the rest LVT
        set index 0
        foreach cell_name $chain_cells {
            if {$index < [dict get $master R]} {
                set flavour R
            } elseif {$index < [dict get $master R] + [dict get $master SL]} {
                set flavour SL
            } else {
                set flavour L
            }
            incr index
            set current [[[[ord::get_db_block] findInst $cell_name] getMaster] getName]
            regsub {_ASAP7_75t_(L|R|SL)$} $current "_ASAP7_75t_$flavour" wanted
            if {$wanted ne $current} {
                lappend swaps $cell_name $wanted
            }
        }
    }
    foreach {cell_name master} $swaps {
        [[ord::get_db_block] findInst $cell_name] swapMaster [[ord::get_db] findMaster $master]
        puts $handle [list $cell_name $master]
        utl::info FLW 1007 "$cell_name to $master"
        incr swapped
    }
    close $handle
    utl::info FLW 1008 "$swapped trunk cells swapped, expected from the tables:\
        before: $before; after: [lindex [trim_cost $state] 1]"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# ----------------------------------------------------------------------------
# Table of one corner
# ----------------------------------------------------------------------------
set corner $::env(TRUNK_TRIM_CORNER)
if {$::env(CORNERS) ne $corner} {
    utl::error FLW 1005 "The $corner table needs a session with CORNERS=$corner alone."
}
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_trim_$corner.spef
read_spef $::env(RESULTS_DIR)/5_route_trim_$corner.spef

set handle [open $::env(PARTITION_DIR)/clock_insertion_$corner.txt]
regexp {mean ([0-9.]+)} [read $handle] -> insertion
close $handle

set partition_pins {}
foreach inst [get_cells -filter "ref_name == l1i_partition"] {
    lappend partition_pins [get_full_name $inst]/clk
}
set partition_pins [lsort -dictionary $partition_pins]
if {[llength $partition_pins] != 8} {
    utl::error FLW 1006 "Expected eight partition clock pins, found [llength $partition_pins]."
}

proc clock_arrival_ps {name} {
    upvar #0 corner corner
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    return [expr {[dict get $arrival clk $corner] * 1e12}]
}

# Registers on port paths
# Sign-off holds the registers at the ends of port paths within 50 ps of
# the clk mean. On run 38 the L2 response registers u_predecode.beat_tag
# read up to 70 ps late, on two level-5 branches of the register tree. The
# ones more than PORT_TRIM_PS from the mean are followed here, and their
# leaf buffers and the leaves' drivers become candidates.
sta::worst_slack_cmd max
set top_mean [expr {[dict get [lindex [::clock_arrival::measure clk] 2] $corner] * 1e12}]
source $::env(TOP_HOOKS_DIR)/port_registers.tcl
set port_registers {}
foreach name [port_register_clock_pins] {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    if {![dict exists $arrival clk $corner]} continue
    if {abs([clock_arrival_ps $name] - $top_mean) > $::env(PORT_TRIM_PS)} {
        lappend port_registers $name
    }
}

# Arrivals in ps: partition registers (pin plus insertion), top, clk_ctl,
# and the port registers that are followed
proc arrivals {} {
    upvar #0 partition_pins pins insertion insertion corner corner port_registers port_registers
    sta::worst_slack_cmd max
    set values {}
    foreach name $pins {
        lappend values [format %.2f [expr {[clock_arrival_ps $name] + $insertion}]]
    }
    foreach clock {clk clk_ctl} {
        lappend values [format %.2f [expr {[dict get [lindex [::clock_arrival::measure $clock] 2] $corner] * 1e12}]]
    }
    foreach name $port_registers {
        lappend values [format %.2f [clock_arrival_ps $name]]
    }
    return $values
}

# Candidates: the halves, pairs and taps, and the leaves of the followed
# port registers with their drivers
set candidates [get_cells {clk_trunk_half* clk_trunk_pair* clk_tap*}]
set leaves {}
foreach name $port_registers {
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] \
        -filter "direction == output"]]
    set branch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
        [get_pins [get_full_name $leaf]/A]] -filter "direction == output"]]
    foreach cell [list $leaf $branch] {
        if {[get_full_name $cell] ni $leaves && [string match clkbuf_* [get_full_name $cell]]} {
            lappend leaves [get_full_name $cell]
            lappend candidates $cell
        }
    }
}
# The chain's buffers are alike, so one from its middle stands for all of
# them, in each flavour. The swaps do not add up exactly: run 43's table
# gave -28.3 ps for nine RVT and twelve SLVT buffers at FF, and the session
# read -30.4 ps. Every round takes its table again.
set chain_cells [lsort -dictionary [lmap chain_cell [get_cells clk_ctl_delay*] {get_full_name $chain_cell}]]

set handle [open $::env(RESULTS_DIR)/5_8_trunk_trim_$corner.txt w]
puts $handle [list routed {} [arrivals]]
set chain_sample [get_cells [lindex $chain_cells [expr {[llength $chain_cells] / 2}]]]
set master [get_property $chain_sample ref_name]
if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
    utl::error FLW 1018 "clk_ctl's delay chain ends in $master, which has no threshold flavours"
}
foreach other {L R SL} {
    replace_cell $chain_sample $stem$other
    puts $handle [list chain $other [arrivals]]
}
replace_cell $chain_sample $master
foreach cell $candidates {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} continue
    foreach other {R L SL} {
        if {$other eq $flavour || [get_lib_cells -quiet */$stem$other] eq ""} continue
        replace_cell $cell $stem$other
        puts $handle [list [[sta::sta_to_db_inst $cell] getName] $stem$other [arrivals]]
        replace_cell $cell $master
    }
}
close $handle
utl::info FLW 1009 "$corner table of [llength $candidates] clock cells written,\
    [llength $port_registers] port registers followed: $port_registers"
