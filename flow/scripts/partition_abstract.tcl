# ============================================================================
# partition_abstract.tcl  LEF and Liberty views of the placed partition
# ============================================================================

# Run once a corner: with several corners loaded, every view would get the
# slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

set corner [lindex $::env(CORNERS) 0]
set tree_built [expr {[regexp {^[4-6]_} $::env(ABSTRACT_SOURCE)]}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(PARTITION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Insertion delay from the clock pin to the registers
# The top's clock tree balances its taps to the partitions with this figure.
if {$tree_built} {
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [dict get $corners $corner]
  }
  set report [open $::env(RESULTS_DIR)/clock_insertion_$corner.txt w]
  puts $report [format "%s mean %.1f min %.1f max %.1f registers %d" $corner \
    [expr {[dict get $means $corner] * 1e12}] [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}] [llength $arrivals]]
  close $report
}

# The view carries the partition's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# Input slew limit
# The model's arcs are scalars, so the top cannot see a slow edge at a pin
# slowing the partition's input hold cells. In flat timing one such cell
# took 290 ps behind a 575 ps edge on u_cluster0/fill_data[142], where the
# view had counted an ideal edge (run 30). Every input carries a limit, which
# the top's repair and sign-off then hold it to.
set handle [open $view]
set text [read $handle]
close $handle
set limited [regsub -all {(\n( *)direction : input;)} $text \
  "\\1\n\\2max_transition : $::env(INPUT_SLEW_LIMIT_PS);" text]
if {$limited == 0} {
  utl::error FLW 915 "No input pin found in $view"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
utl::info FLW 916 "$limited inputs of $view limited to $::env(INPUT_SLEW_LIMIT_PS) ps"

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
