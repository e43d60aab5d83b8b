# ============================================================================
# flat_timing.tcl  Flat timing of l1i_top with partition netlists
# ============================================================================
# Usage: FLAT_MODE=func FLAT_CORNER=slow sta -no_init -threads 4 -exit scripts/flat_timing.tcl

set started [clock seconds]
set root    [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc project_file {name default} {
    return [file join $::root [setting $name $default]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set mode       [setting FLAT_MODE   func]
set corner     [setting FLAT_CORNER slow]
set flow_home  [setting FLOW_HOME   /opt/orfs/flow]
# Each level's netlist and parasitics as sign-off exported and extracted them
set extraction [dict get {slow SS fast FF} $corner]
set top_out       [setting FLAT_TOP_OUT       build/signoff/l1i_top]
set partition_out [setting FLAT_PARTITION_OUT build/signoff/l1i_partition]
set sdc_dir       [setting FLAT_SDC_DIR       constraints]

set top_netlist       [project_file FLAT_TOP_NETLIST       $top_out/layout/final.v]
set top_spef          [project_file FLAT_TOP_SPEF          $top_out/parasitics/$extraction.spef]
set partition_netlist [project_file FLAT_PARTITION_NETLIST $partition_out/layout/final.v]
set partition_spef    [project_file FLAT_PARTITION_SPEF    $partition_out/parasitics/$extraction.spef]
set sdc               [project_file FLAT_SDC               $sdc_dir/l1i_top_$mode.sdc]
set out_dir           [project_file FLAT_OUT_DIR           build/flat_timing]
set path_count        [setting FLAT_PATH_COUNT 10]

# Development runs without parasitics still end in FAIL
set without_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]

set partition_count 8
set report [file join $out_dir ${mode}_${corner}.rpt]
file mkdir $out_dir
file delete -force $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures {}
set slacks   {}

proc fail {reason} {
    lappend ::failures $reason
}

proc to_report {body} {
    sta::redirect_file_append_begin $::report
    set code [catch {uplevel 1 $body} result options]
    sta::redirect_file_end
    return -options $options $result
}

proc signed {value} {
    return [format %+.1f $value]
}

proc finish {} {
    global mode corner failures slacks started
    set figures ""
    if {[dict exists $slacks setup] && [dict exists $slacks hold]} {
        set figures " setup [signed [dict get $slacks setup]] ps hold [signed [dict get $slacks hold]] ps"
    }
    if {[llength $failures]} {
        set line "FAIL $mode $corner$figures ([join $failures {; }])"
    } else {
        set line "PASS $mode $corner$figures"
    }
    set seconds [expr {[clock seconds] - $started}]
    catch {
        to_report {
            sta::report_line ""
            sta::report_line "Session time $seconds s"
            sta::report_line $line
        }
    }
    puts "session time $seconds s"
    puts $line
    exit [expr {[llength $failures] ? 1 : 0}]
}

if {$mode ni {func shift}} {
    fail "unknown mode $mode"
    finish
}
if {$corner ni {slow fast}} {
    fail "unknown corner $corner"
    finish
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The lists follow WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES of the platform.
# The banks have a typical view only, which serves both corners.
set lib_dir     $flow_home/platforms/asap7/lib/NLDM
set process_tag [dict get {slow SS fast FF} $corner]
set libraries   {}
foreach threshold {LVT RVT SLVT} {
    foreach {group date suffix} {
        AO     211120 lib.gz
        INVBUF 220122 lib.gz
        OA     211120 lib.gz
        SEQ    220123 lib
        SIMPLE 211120 lib.gz
    } {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${threshold}_${process_tag}_nldm_$date.$suffix
    }
}
set banks {fakeram_256x128 fakeram7_64x28 fakeram7_256x32}
foreach bank $banks {
    lappend libraries $lib_dir/$bank.lib
}

# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------
set inputs [list $top_netlist $partition_netlist $sdc {*}$libraries]
if {!$without_spef} {
    lappend inputs $top_spef $partition_spef
}
foreach path $inputs {
    if {![file isfile $path] || ![file readable $path]} {
        fail "missing input $path"
    }
}
if {[llength $failures]} {
    finish
}

if {[catch {
    to_report {
        sta::report_line "Flat timing of l1i_top, mode $mode, corner $corner"
        sta::report_line ""
        sta::report_line [format "%-18s %s" "Top netlist"       $top_netlist]
        sta::report_line [format "%-18s %s" "Top SPEF"          [expr {$without_spef ? "none" : $top_spef}]]
        sta::report_line [format "%-18s %s" "Partition netlist" $partition_netlist]
        sta::report_line [format "%-18s %s" "Partition SPEF"    [expr {$without_spef ? "none" : $partition_spef}]]
        sta::report_line [format "%-18s %s" "Constraints"       $sdc]
        sta::report_line [format "%-18s %s" "Libraries"         "[llength $libraries] from $lib_dir"]
    }

    # ------------------------------------------------------------------------
    # Netlists
    # ------------------------------------------------------------------------
    # Message 1212 is the kit's output-pin timing group, as in the platform.
    suppress_msg 1212
    foreach library $libraries {
        read_liberty $library
    }

    read_verilog $partition_netlist
    read_verilog $top_netlist
    if {![link_design -no_black_boxes l1i_top]} {
        error "link of l1i_top failed"
    }
    puts "linked in [expr {[clock seconds] - $started}] s"

    # The partition must come from its netlist, never from its abstract
    if {[llength [get_lib_cells -quiet */l1i_partition]]} {
        error "a Liberty view of l1i_partition is loaded"
    }
    set partitions {}
    foreach instance [get_cells -quiet -filter "ref_name == l1i_partition" *] {
        if {![get_property $instance is_hierarchical]} {
            error "[get_full_name $instance] is not linked to the partition netlist"
        }
        lappend partitions [get_full_name $instance]
    }
    set partitions [lsort -dictionary $partitions]
    set expected {}
    for {set index 0} {$index < $partition_count} {incr index} {
        lappend expected u_cluster$index
    }
    if {$partitions ne $expected} {
        error "partition instances are {$partitions}, expected {$expected}"
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    if {$without_spef} {
        fail "no SPEF read (FLAT_NO_SPEF development run)"
        to_report {
            sta::report_line ""
            sta::report_line "Parasitics: none read (development run)"
        }
    } else {
        if {![read_spef $top_spef]} {
            error "read_spef of $top_spef failed"
        }
        foreach instance $partitions {
            if {![read_spef -path $instance $partition_spef]} {
                error "read_spef -path $instance of $partition_spef failed"
            }
        }
        puts "parasitics read in [expr {[clock seconds] - $started}] s"

        with_output_to_variable annotation {
            report_parasitic_annotation -report_unannotated
        }
        to_report {
            sta::report_line ""
            sta::report_line "Parasitic annotation"
            sta::report_line [string trimright $annotation]
        }

        # A driver without a load has no net to extract, so it is exempt. Every
        # other unannotated or partly annotated driver fails. A partly
        # annotated driver is followed by its unannotated loads.
        set section  ""
        set counts   {}
        set exempt   {}
        set missing  {}
        set partial  {}
        foreach line [split $annotation \n] {
            if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
                set section [expr {$partly ne "" ? "partial" : "unannotated"}]
                dict set counts $section $count
            } elseif {[string trim $line] eq ""} {
                continue
            } elseif {$section eq "partial" && [regexp {^  \S} $line]} {
                continue
            } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> driver]} {
                if {$section eq "partial"} {
                    lappend partial $driver
                    continue
                }
                set pin [sta::find_pin $driver]
                if {$pin eq "NULL" || $pin eq ""} {
                    error "unannotated driver $driver is not in the netlist"
                }
                set loads 0
                foreach vertex [$pin vertices] {
                    set edges [$vertex out_edge_iterator]
                    while {[$edges has_next]} {
                        set edge [$edges next]
                        if {[$edge role] eq "wire"} {
                            incr loads
                        }
                    }
                    $edges finish
                }
                if {$loads} {
                    lappend missing $driver
                } else {
                    lappend exempt $driver
                }
            } else {
                error "unexpected line in the annotation report: '$line'"
            }
        }
        if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
            error "the annotation report has no driver counts"
        }
        if {[dict get $counts unannotated] != [llength $exempt] + [llength $missing]
                || [dict get $counts partial] != [llength $partial]} {
            error "the annotation report lists fewer drivers than it counts"
        }
        to_report {
            sta::report_line ""
            sta::report_line "Exempt, drivers without a load: [llength $exempt]"
            foreach driver $exempt {
                sta::report_line "  $driver"
            }
            sta::report_line "Failing, unannotated drivers with loads: [llength $missing]"
            sta::report_line "Failing, partly annotated drivers: [llength $partial]"
        }
        if {[llength $missing]} {
            fail "[llength $missing] loaded nets without parasitics, first driver [lindex $missing 0]"
        }
        if {[llength $partial]} {
            fail "[llength $partial] nets without parasitics at some loads, first driver [lindex $partial 0]"
        }
    }

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    # Sign-off names the mode in SIGNOFF_MODE, which holds the test controls
    # off in func. With clock_tree_built the SDC measures its port budgets
    # from the propagated clock arrival.
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built  1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # The top's SDC derates only the filter banks by 10%, since it times the
    # partition by its abstract. The partition's banks are timed here from
    # their typical view too, so they get the same 10%.
    set partition_banks [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
    set_timing_derate -early -cell_delay 0.90 $partition_banks
    set_timing_derate -late  -cell_delay 1.10 $partition_banks
    puts "constraints read in [expr {[clock seconds] - $started}] s"

    # Derates in force, from the constraints as written back
    set constraints [file join $out_dir ${mode}_${corner}.sdc]
    write_sdc $constraints
    set derates {}
    set channel [open $constraints]
    foreach line [split [read $channel] \n] {
        if {![regexp {^set_timing_derate (.*) ([0-9.]+)(?: \[get_lib_cells \{(.*)\}\])?$} $line -> flags value cells]} {
            continue
        }
        if {[regexp -- {-(rise|fall|clock|data)\M} $flags]} {
            continue
        }
        set kinds {}
        foreach kind {cell_delay net_delay} {
            if {"-$kind" in $flags || ![string match *_delay* $flags]} {
                lappend kinds $kind
            }
        }
        set side [expr {"-early" in $flags ? "early" : "late"}]
        foreach kind $kinds {
            foreach cell [expr {$cells eq "" ? "all" : $cells}] {
                dict set derates $kind,$side,[lindex [split $cell /] end] $value
            }
        }
    }
    close $channel
    set needed [list cell_delay,early,all 0.95 cell_delay,late,all 1.05 \
                     net_delay,early,all  0.95 net_delay,late,all  1.05]
    foreach bank $banks {
        lappend needed cell_delay,early,$bank 0.90 cell_delay,late,$bank 1.10
    }
    foreach {key value} $needed {
        if {![dict exists $derates $key] || abs([dict get $derates $key] - $value) > 1e-6} {
            lassign [split $key ,] kind side cell
            fail "no $side $kind derate of $value on [expr {$cell eq "all" ? "the design" : $cell}]"
        }
    }

    # ------------------------------------------------------------------------
    # Flow stage on the loaded session
    # ------------------------------------------------------------------------
    # The top's flat ECO (flow/l1i_top/flat_eco.tcl) chooses its swaps in
    # this session, and gives no verdict.
    set stage [setting FLAT_STAGE_SCRIPT ""]
    if {$stage ne ""} {
        if {[llength $failures]} {
            error "session incomplete for $stage: [join $failures {; }]"
        }
        source $stage
        exit 0
    }

    # ------------------------------------------------------------------------
    # Timing
    # ------------------------------------------------------------------------
    set unit [sta::unit_scale_abbrev_suffix time]
    if {$unit ne "ps"} {
        error "time unit is $unit, not ps"
    }

    set unclocked 0
    foreach problem [sta::check_timing_cmd 0 0 0 1 0 0 0] {
        incr unclocked [expr {[llength $problem] - 1}]
    }
    if {$unclocked} {
        fail "$unclocked register clock pins without a clock"
    }

    # A check without endpoints has an infinite slack
    set rows {}
    foreach {check side} {setup max hold min} {
        set worst      [sta::worst_slack_cmd $side]
        set negative   [sta::total_negative_slack_cmd $side]
        set violations [sta::endpoint_violation_count $side]
        if {$worst > 1e20} {
            fail "no constrained $check path"
            continue
        }
        set worst    [sta::time_sta_ui $worst]
        set negative [sta::time_sta_ui $negative]
        dict set slacks $check $worst
        lappend rows [format "%-6s %12.1f %14.1f %10d" $check $worst $negative $violations]
        if {$worst < 0} {
            fail "$check slack [signed $worst] ps at $violations endpoints"
        }
    }
    puts "timed in [expr {[clock seconds] - $started}] s"

    to_report {
        sta::report_line ""
        sta::report_line "Registers without a clock: $unclocked"
        sta::report_line ""
        sta::report_line "Slack in ps over every endpoint:"
        sta::report_line ""
        sta::report_line [format "%-6s %12s %14s %10s" Check "Worst slack" "Total negative" Violating]
        foreach row $rows {
            sta::report_line $row
        }

        foreach {check delay} {setup max hold min} {
            sta::report_line ""
            sta::report_line "Worst $check endpoints"
            report_checks -path_delay $delay -format end -group_path_count $path_count
            sta::report_line "Worst $check path of each group"
            report_checks -path_delay $delay -format full_clock_expanded \
                -fields {slew cap fanout input_pin} -digits 1
        }
    }
} message]} {
    fail "error: [lindex [split $message \n] 0]"
}

finish
