# ============================================================================
# route_repair.tcl  Repair on routed parasitics, reroute what changed
# ============================================================================

# Slew, load, setup and hold are repaired once more on the extracted wires
# of the detailed route, since the global route's estimate left slew pins and
# hold misses that only sign-off saw (partition run 17: 7 slew pins up to
# 334 ps; top run 13: 590 slew pins and hold down to -177 ps).

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 964 "Routed: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"

# Cells before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair, with delay cells as after the tree
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Nets to reroute
# Every net on a new, resized or moved cell loses its wires, so that the
# router connects it afresh.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 963 "Repair changed [dict size $changed] nets, which are routed again"
global_route -end_incremental
detailed_route {*}$all_args

# Timing on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 965 "Repaired: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
