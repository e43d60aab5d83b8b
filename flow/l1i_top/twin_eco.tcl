# ============================================================================
# twin_eco.tcl  SLVT twins after the last routed ECO round
# ============================================================================

# Each round of hold_eco.tcl routes its changed nets and their neighbours
# again, and some of them come back longer than before in the crowded east
# column. On run 37 a BUFx2 in the fill bus's op mux drove 44.8 fF instead of
# 22.8 fF, and setup fell from +13.4 to -134.8 ps at u_fill_bus.east_ops[78].
# A twin keeps its footprint and pins, so this pass needs no routing: one
# session chooses the twins on the extracted wires of a read-only database,
# a second, without extraction, swaps them (TWIN_ECO_APPLY), as slew_eco.tcl
# does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set twin_list $::env(RESULTS_DIR)/5_8_twin_eco.txt
if {[info exists ::env(TWIN_ECO_LIST)]} {
    set twin_list $::env(TWIN_ECO_LIST)
}

# Netlist and extraction for the flat ECO (flat_eco.tcl)
# The kit has one extraction model, which serves both corners.
if {[info exists ::env(TWIN_ECO_EXPORT)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_route_flat.spef
    write_verilog $::env(RESULTS_DIR)/5_route_flat.v -remove_cells [find_physical_only_masters]
    exit
}

if {[info exists ::env(TWIN_ECO_APPLY)]} {
    set handle [open $twin_list]
    set swapped 0
    foreach line [split [read $handle] "\n"] {
        if {$line eq ""} continue
        lassign $line name twin
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 993 "No instance $name in the routed database"
        }
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
    }
    close $handle
    utl::info FLW 994 "$swapped cells swapped from [file tail $twin_list]"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_twin.spef
read_spef $::env(RESULTS_DIR)/5_route_twin.spef

proc timing_line {} {
    return "setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
        hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
        [sta::max_slew_violation_count] slew pins"
}
set before [timing_line]
set hold_before [sta::worst_slack_cmd min]

# Candidates
# The cells of every setup miss's path and the drivers of every net with a
# pin over the slew limit. Clock network cells keep their masters, since a
# faster trunk or leaf moves the skew that the tree stages balanced.
set limit [sta::time_sta_ui [expr {$::env(SLEW_ECO_LIMIT_PS) * 1e-12}]]
set candidates [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        dict set candidates [get_full_name $cell] $cell
    }
}
# Paths into a partition input are held to TWIN_ECO_PARTITION_SETUP_PS of
# setup slack: the partition's view carries no derate on the paths inside
# it, and flat timing read the fill bus into u_cluster0's and u_cluster4's
# fill_unit data_write_data registers 20.4 ps short at SS where the top's
# sign-off passed them (run 41).
set inputs [get_pins -of_objects [get_cells -filter "ref_name == l1i_partition"] \
    -filter "direction == input"]
foreach path [find_timing_paths -path_delay max -corner slow -through $inputs -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $::env(TWIN_ECO_PARTITION_SETUP_PS)] {
    foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        if {[get_property $cell is_macro]} continue
        dict set candidates [get_full_name $cell] $cell
    }
}
foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            set cell [get_cells -of_objects $driver]
            dict set candidates [get_full_name $cell] $cell
            break
        }
    }
}

# Twins
# A cell whose pins carry less than TWIN_ECO_HOLD_PS of hold slack at FF
# keeps its master, because its twin would shorten a path that is already
# near its hold limit.
set hold_floor [sta::time_sta_ui [expr {$::env(TWIN_ECO_HOLD_PS) * 1e-12}]]
set handle [open $twin_list w]
set swapped 0
set held 0
dict for {name cell} $candidates {
    if {[get_property $cell is_macro]} continue
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
    if {[get_lib_cells -quiet */$twin] eq ""} continue
    set skip 0
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output" && [get_property $pin clocks] ne ""} {
            set skip 1
            break
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_floor} {
            set skip 1
            incr held
            break
        }
    }
    if {$skip} continue
    if {[replace_cell $cell $twin]} {
        puts $handle [list [[sta::sta_to_db_inst $cell] getName] $twin]
        incr swapped
    }
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end -slack_max 0
report_check_types -max_slew -max_capacitance -violators

utl::info FLW 995 "$swapped of [dict size $candidates] cells swapped to SLVT, $held kept for hold;\
    before: $before; after: [timing_line]"
if {[sta::worst_slack_cmd min] < 0 && [sta::worst_slack_cmd min] < $hold_before} {
    utl::error FLW 1004 "The twins broke hold."
}
