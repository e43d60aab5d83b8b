# ============================================================================
# slew_eco.tcl  SLVT swap of drivers near the slew limit, routed
# ============================================================================

# The global route's estimate left slew pins that only the extracted wires
# show (partition run 17: 7 pins up to 334 ps at SS, limit 320 ps). A driver
# swapped to its SLVT twin keeps its footprint and pins, so the routed wires
# stand and no net is routed again.
# Extraction reorders the database's wires (run 19 lost two M2 pieces in the
# GDS and gained 3,600 spacing markers when the extracted database was
# written), so one session chooses the swaps on a read-only database and a
# second, without extraction, applies them (SLEW_ECO_APPLY).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set swap_list $::env(RESULTS_DIR)/5_4_slew_eco.txt

if {[info exists ::env(SLEW_ECO_APPLY)]} {
    set handle [open $swap_list]
    set swapped 0
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] != 2} {
            continue
        }
        lassign $line name twin
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 973 "No instance $name in the routed database"
        }
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
    }
    close $handle
    utl::info FLW 974 "$swapped cells swapped to SLVT"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Timing reads the extracted wires only through a SPEF.
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_route_eco.spef

# The extraction here read the same slews as sign-off's on run 17 (333.9 ps
# at the worst pin), and the threshold keeps a small margin below the limit.
set threshold [sta::time_sta_ui [expr {$::env(SLEW_ECO_LIMIT_PS) * 1e-12}]]
set hold_before [sta::worst_slack_cmd min]

proc slow_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Drivers of the nets with a slow pin (slews in the session's time unit)
set drivers [dict create]
foreach net [get_nets -hierarchical *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
        continue
    }
    foreach pin $loads {
        if {[slow_slew $pin] > $threshold} {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
            break
        }
    }
}

# Drivers of slow register clock pins
# Sign-off holds clock pins to 60 ps at TT. A leaf of a gated op-buffer entry
# read 25 ps at the tree's placement estimate and 73 ps at SS once routed
# (final partition, run 22), so leaves are judged again on the routed wires
# where SLEW_ECO_CLOCK_PS is set.
if {[info exists ::env(SLEW_ECO_CLOCK_PS)]} {
    set clock_threshold [sta::time_sta_ui [expr {$::env(SLEW_ECO_CLOCK_PS) * 1e-12}]]
    foreach pin [sta::all_registers -clock_pins] {
        if {[slow_slew $pin] <= $clock_threshold} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1} {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
        }
    }
}

# SLVT twins
set swapped 0
set handle [open $swap_list w]
dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
        continue
    }
    if {[get_lib_cells -quiet */$twin] eq ""} {
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[replace_cell $cell $twin]} {
        incr swapped
        puts $handle "[list [$inst getName] $twin]"
        utl::info FLW 970 "$name $master to $twin"
    }
}
close $handle

set hold_after [sta::worst_slack_cmd min]
utl::info FLW 971 "$swapped of [dict size $drivers] drivers swapped to SLVT; hold\
    [format %.1f [expr {$hold_before * 1e12}]] to [format %.1f [expr {$hold_after * 1e12}]] ps;\
    [sta::max_slew_violation_count] pins over the slew limit"
if {$hold_after < 0 && $hold_after < $hold_before} {
    utl::error FLW 972 "The swaps broke hold."
}
