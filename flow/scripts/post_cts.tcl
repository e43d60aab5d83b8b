# ============================================================================
# post_cts.tcl  Bank clocks, port budgets against the tree, repair
# ============================================================================

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Banks on the register tree
source [file join [file dirname [info script]] bank_clocks.tcl]
set banks [lmap entry $::bank_clock_pins {lindex $entry 0}]
feed_banks clk $banks $::env(BANK_CLOCK_ADVANCE) $::env(BANK_CLOCK_BUFFER)

# Slow clock leaves
source [file join [file dirname [info script]] clock_leaves.tcl]
estimate_parasitics -placement
strengthen_clock_leaves $::env(CLOCK_LEAF_SLEW)
detailed_placement

# Port budgets
# Port delays count from the flops' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

# Repair, with delay cells
# The platform bars every *xp* cell, the HBxp67 delay cells among them. A
# BUFx2 gives about 10 ps at the fast corner and an HB4xp67 several times
# that, so they are freed for this repair only.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

repair_timing_helper
detailed_placement
check_placement -verbose

# supply pins of the buffers added above
global_connect
