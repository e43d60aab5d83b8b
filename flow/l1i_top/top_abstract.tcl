# ============================================================================
# top_abstract.tcl  LEF and Liberty views of the routed top
# ============================================================================

# Run once a corner, as for the partition: with several corners loaded,
# every view would get the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner [lindex $::env(CORNERS) 0]
set ::clock_tree_built 1

# Constraints without drivers
# write_timing_model counts an input's driving cell into every arc from
# that input, about 25 ps, and the chip's own buffers drive these pins.
set handle [open $::env(TOP_SDC_FILE)]
set constraints [read $handle]
close $handle
set dropped [regsub -all -line {^(\s*)set_driving_cell\M} $constraints {\1#} constraints]
if {$dropped == 0} {
  utl::error FLW 1017 "No set_driving_cell in $::env(TOP_SDC_FILE)"
}
set view_sdc $::env(RESULTS_DIR)/top_abstract_$::env(CORNERS).sdc
set handle [open $view_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# The view carries the top's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
