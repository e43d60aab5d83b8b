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

# op_ready is the one input without an edge register, and its pin net feeds
# the head select of every pair of its port. A hold cell there delays the
# setup-critical select as well (run 16: an HB4 of 154 ps at SS, -21.1 ps on
# 66 endpoints), so the pin nets are kept free of new cells and hold repair
# has to delay only the branches to the few flops that need it.
set_dont_touch [get_nets {op_ready[*]}]

repair_timing_helper

# Head select drivers
# The fanout limit splits each select net into buffers of up to 32 loads,
# and the placement repair leaves some of them at x2 or x3 drive. Those on
# op_ready paths get a driver sized for the load.
set select_buffers {}
foreach path [find_timing_paths -from [get_ports {op_ready[*]}] -path_delay max \
                -group_path_count 2000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match {BUFx[23]_*} [get_property $cell ref_name]]} {
      dict set select_buffers $cell 1
    }
  }
}
set select_resized 0
foreach cell [dict keys $select_buffers] {
  set inst [sta::sta_to_db_inst $cell]
  set loads [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
  if {$loads > 8} {
    replace_cell $cell BUFx6f_ASAP7_75t_L
    incr select_resized
  }
}
puts "Head select buffers resized: $select_resized"

repair_timing_helper
detailed_placement
check_placement -verbose

# supply pins of the buffers added above
global_connect
