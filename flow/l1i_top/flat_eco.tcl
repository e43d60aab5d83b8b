# ============================================================================
# flat_eco.tcl  Threshold swaps chosen on flat timing of the routed top
# ============================================================================

# The partition's views carry no derate inside the partition. Flat timing
# of run 43 read setup -10.9 ps on 103 endpoints behind the fill bus and
# hold -3.9 ps at u_miss_arbiter.east_hold_line[0][13], where the top's
# sign-off passed both. The top's cells on these flat paths take another
# threshold flavour, which keeps every footprint, pin and wire: SLVT on the
# setup misses, the next slower flavour on the hold misses. Each step is
# sourced by scripts/flat_timing.tcl in a session of one corner
# (FLAT_ECO_STEP). "sizes" (slow) sizes up weak drivers on the setup
# misses' paths for the routed ECO. "holds" (fast) lists the hold misses
# with their cells,
# and, for the routed ECO (hold_eco.tcl), the paths below
# FLAT_ECO_ROUTE_PS with their input pins.
# "choose" (slow) takes the twins and keeps each slower cell whose setup
# stays above FLAT_ECO_SETUP_FLOOR_PS. "settle" (fast) drops the twins that
# would leave less than TWIN_ECO_HOLD_PS of hold, and keeps only as many
# slower cells as the misses need. twin_eco.tcl then makes the swaps.

set eco_dir     [setting FLAT_ECO_DIR ""]
set step        [setting FLAT_ECO_STEP ""]
set setup_goal  [setting FLAT_ECO_SETUP_PS 5]
set hold_goal   [setting FLAT_ECO_HOLD_PS 3]
set setup_floor [setting FLAT_ECO_SETUP_FLOOR_PS 30]
set hold_floor  [setting TWIN_ECO_HOLD_PS 10]
if {$eco_dir eq "" || ![file isdirectory $eco_dir]} {
    error "FLAT_ECO_DIR is not a folder: '$eco_dir'"
}
set route_goal  [setting FLAT_ECO_ROUTE_PS 0]
set holds_file  $eco_dir/5_10_flat_holds.txt
set route_file  $eco_dir/5_10_flat_misses.txt
set size_file   $eco_dir/5_10_flat_sizes.txt
set choice_file $eco_dir/5_10_flat_choice.txt
set swap_file   $eco_dir/5_10_flat_eco.txt

proc worst {side} {
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

proc flavour {master to} {
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$to" other]} {
        return ""
    }
    if {$other eq $master || [get_lib_cells -quiet */$other] eq ""} {
        return ""
    }
    return $other
}

proc slower {master} {
    if {[string match *_SL $master]} {
        return [flavour $master L]
    }
    if {[string match *_L $master]} {
        return [flavour $master R]
    }
    return ""
}

# A path's pins by name, read before any other query: this session's sta
# crashed on a path of find_timing_paths' list once a pin's clocks had been
# read
proc path_pins {paths} {
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            lappend pins [list [get_full_name $pin] [get_property $pin is_port] [get_property $pin direction]]
        }
        lappend found [list $endpoint $slack $pins]
    }
    return $found
}

# The top's own cells on a path, from its endpoint back. Partition cells,
# macros and clock network cells are left out.
proc path_cells {pins} {
    set cells {}
    foreach pin_data [lreverse $pins] {
        lassign $pin_data name is_port
        if {$is_port} continue
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[string first / $name] >= 0 || [get_property $cell is_hierarchical]} continue
        if {[get_property $cell is_macro] || $name in $cells} continue
        set clocked 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output clocks] ne ""} {
                set clocked 1
            }
        }
        if {!$clocked} {
            lappend cells $name
        }
    }
    return $cells
}

proc pin_slack {cell side} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $cell]] {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc endpoint_slack {endpoint {side min}} {
    set path [lindex [find_timing_paths -path_delay $side -to [get_pins $endpoint] -group_path_count 1] 0]
    return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# Larger buffers and inverters of the same flavour
proc larger {master} {
    if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive fast flavour]} {
        return {}
    }
    set sizes [dict get {BUF {3 4f 6f 8 12f} INV {3 4 6 8}} $kind]
    set found {}
    foreach size $sizes {
        if {[string trimright $size f] > $drive} {
            set other ${kind}x${size}_ASAP7_75t_$flavour
            if {[get_lib_cells -quiet */$other] ne ""} {
                lappend found $other
            }
        }
    }
    return $found
}

proc sequential {master} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]
}

switch -- $step {
    sizes {
        # Weak drivers on the setup misses' paths, for the routed ECO: each
        # buffer or inverter takes the smallest larger size that gains the
        # endpoint within 1 ps of the best size, if that is at least 2 ps. On run 43 a BUFx2 drove 23 fF of
        # the east fill bus at a 117 ps slew into u_cluster4's fill data.
        set before [worst max]
        set handle [open $size_file w]
        set sized {}
        foreach path [path_pins [find_timing_paths -path_delay max -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $setup_goal]] {
            set endpoint [lindex $path 0]
            foreach name [path_cells [lindex $path 2]] {
                if {$name in $sized} continue
                set master [get_property [get_cells $name] ref_name]
                set floor [expr {[endpoint_slack $endpoint max] + 2}]
                set trials {}
                foreach other [larger $master] {
                    replace_cell [get_cells $name] $other
                    lappend trials $other [endpoint_slack $endpoint max]
                }
                set top [tcl::mathfunc::max $floor {*}[dict values $trials]]
                set best ""
                foreach {other slack} $trials {
                    if {$slack > $floor && $slack >= $top - 1} {
                        set best $other
                        break
                    }
                }
                if {$best eq ""} {
                    replace_cell [get_cells $name] $master
                    continue
                }
                replace_cell [get_cells $name] $best
                lappend sized $name
                puts $handle [list size $name $best]
            }
        }
        close $handle
        puts "FLAT ECO sizes: [llength $sized] drivers sized up; before: setup $before ps;\
            after: setup [worst max] ps"
    }

    holds {
        # Every startpoint's worst path into each hold miss
        set handle [open $holds_file w]
        set route_handle [open $route_file w]
        set count 0
        set routed 0
        foreach path [path_pins [find_timing_paths -path_delay min -group_path_count 500 \
                -endpoint_path_count 8 -unique_paths_to_endpoint -slack_max $hold_goal]] {
            lassign $path endpoint slack pins
            set start [lindex $pins 0 0]
            if {$slack < $route_goal} {
                set inputs {}
                foreach pin_data [lreverse $pins] {
                    lassign $pin_data name is_port direction
                    set cell_name [string range $name 0 [expr {[string last / $name] - 1}]]
                    if {$is_port || $direction ne "input" || [string first / $cell_name] >= 0} continue
                    if {[get_property [get_cells -of_objects [get_pins $name]] is_macro]} continue
                    lappend inputs $name
                }
                puts $route_handle [list $endpoint $start [format %.2f $slack] $inputs]
                incr routed
            }
            set cells {}
            foreach name [path_cells $pins] {
                set master [get_property [get_cells $name] ref_name]
                if {[sequential $master] || [slower $master] eq ""} continue
                lappend cells $name
            }
            puts $handle [list $endpoint $start [format %.2f $slack] $cells]
            incr count
        }
        close $handle
        close $route_handle
        puts "FLAT ECO holds: $count paths within $hold_goal ps, $routed below $route_goal ps,\
            worst hold [worst min] ps"
    }

    choose {
        set before "setup [worst max] ps"

        # SLVT twins on the setup misses' paths
        set twins [dict create]
        foreach path [path_pins [find_timing_paths -path_delay max -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $setup_goal]] {
            foreach name [path_cells [lindex $path 2]] {
                set master [get_property [get_cells $name] ref_name]
                set twin [flavour $master SL]
                if {$twin ne "" && ![dict exists $twins $name]} {
                    dict set twins $name [list $twin $master]
                }
            }
        }
        dict for {name masters} $twins {
            replace_cell [get_cells $name] [lindex $masters 0]
        }
        set after_twins "setup [worst max] ps"

        # Slower cells on the hold misses' paths, worst miss first, where
        # the cell's own pins keep their setup floor
        set slowed [dict create]
        if {![file exists $holds_file]} {
            error "no hold list $holds_file: run the holds step first"
        }
        set handle [open $holds_file]
        set misses [lsort -real -index 2 [split [string trim [read $handle]] "\n"]]
        close $handle
        foreach miss $misses {
            if {$miss eq ""} continue
            foreach name [lindex $miss 3] {
                if {[dict exists $twins $name] || [dict exists $slowed $name]} continue
                set master [get_property [get_cells $name] ref_name]
                set other [slower $master]
                replace_cell [get_cells $name] $other
                set slack [pin_slack $name max]
                if {$slack ne "" && $slack >= $setup_floor} {
                    dict set slowed $name [list $other $master]
                } else {
                    replace_cell [get_cells $name] $master
                }
            }
        }

        set handle [open $choice_file w]
        dict for {name masters} $twins {
            puts $handle [list twin $name {*}$masters]
        }
        dict for {name masters} $slowed {
            puts $handle [list slow $name {*}$masters]
        }
        close $handle
        puts "FLAT ECO choose: [dict size $twins] twins, [dict size $slowed] slower cells;\
            before: $before; after the twins: $after_twins; after all: setup [worst max] ps"
    }

    settle {
        set before "hold [worst min] ps"
        set handle [open $choice_file]
        set choice [split [string trim [read $handle]] "\n"]
        close $handle
        set handle [open $holds_file]
        set misses [split [string trim [read $handle]] "\n"]
        close $handle
        set endpoints {}
        foreach miss $misses {
            if {$miss ne "" && [lindex $miss 0] ni $endpoints} {
                lappend endpoints [lindex $miss 0]
            }
        }
        foreach line $choice {
            lassign $line kind name master original
            replace_cell [get_cells $name] $master
        }

        # Twins that leave a pin short of the hold floor keep their masters
        set kept {}
        set held 0
        foreach line $choice {
            lassign $line kind name master original
            if {$kind eq "twin"} {
                set slack [pin_slack $name min]
                if {$slack ne "" && $slack < $hold_floor} {
                    replace_cell [get_cells $name] $original
                    incr held
                    continue
                }
            }
            lappend kept $line
        }

        # Slower cells that no miss needs go back, last chosen first: one
        # goes back if no miss then falls below its slack with the cell, or
        # below the goal
        proc endpoint_slacks {endpoints} {
            return [lmap endpoint $endpoints {endpoint_slack $endpoint}]
        }
        set final {}
        set returned 0
        foreach line [lreverse $kept] {
            lassign $line kind name master original
            if {$kind eq "slow"} {
                set with [endpoint_slacks $endpoints]
                replace_cell [get_cells $name] $original
                set needed 0
                foreach slack_with $with slack_without [endpoint_slacks $endpoints] {
                    if {$slack_without < min($slack_with, $hold_goal) - 0.05} {
                        set needed 1
                    }
                }
                if {!$needed} {
                    incr returned
                    continue
                }
                replace_cell [get_cells $name] $master
            }
            lappend final $line
        }

        set handle [open $swap_file w]
        foreach line [lreverse $final] {
            lassign $line kind name master original
            puts $handle [list $name $master]
        }
        close $handle
        set short {}
        foreach endpoint $endpoints {
            set slack [endpoint_slack $endpoint]
            if {$slack < $hold_goal} {
                lappend short "$endpoint [format %.1f $slack]"
            }
        }
        puts "FLAT ECO settle: [llength $final] swaps, $held twins kept for hold, $returned slower cells\
            returned; before: $before; after: hold [worst min] ps; misses still short: [llength $short] $short"
    }

    default {
        error "FLAT_ECO_STEP must be sizes, holds, choose or settle, not '$step'"
    }
}
