# ============================================================================
# port_registers.tcl  Clock pins of the registers at the ends of port paths
# ============================================================================

# Sign-off holds the registers at the ends of port paths within 50 ps of the
# clk register mean (port skew). These are the registers that the first
# data inputs reach and those that drive an output, reset and test inputs
# aside. Returns their clock pins' names, each once, sorted.
proc port_register_clock_pins {} {
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match {rst_*} [get_name $port]] && [get_name $port] ni {scan_en test_mode}} {
            lappend data_inputs $port
        }
    }
    # Ends first: a path object is void after the next search
    set ends {}
    foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path startpoint]]
    }
    set clock_pins {}
    foreach end [lsort -unique $ends] {
        set pin [get_pins -quiet $end]
        if {$pin eq ""} continue
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {$clock_pin ne ""} {
            lappend clock_pins [get_full_name $clock_pin]
        }
    }
    return [lsort -unique -dictionary $clock_pins]
}
