# ============================================================================
# post_cts.tcl  Partition trunk, bank clocks, port budgets and repair
# ============================================================================

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Register tree branches at their loads' centre
source $::env(TOP_HOOKS_DIR)/tree_centres.tcl
centre_register_tree clk_regs
detailed_placement
estimate_parasitics -placement

# Slow clock buffers
# Resized before the trunk and the root delays are set, which balance the
# trees with these buffers in place.
source $::env(PROJECT_ROOT)/flow/scripts/clock_leaves.tcl
source $::env(TOP_HOOKS_DIR)/long_leaves.tcl
split_long_leaves $::env(CLOCK_LEAF_SPAN)
detailed_placement
estimate_parasitics -placement
strengthen_clock_leaves $::env(CLOCK_LEAF_SLEW)
detailed_placement
estimate_parasitics -placement

# East column and class table trees on the centred register tree
set register_pins [cone_registers [[ord::get_db_block] findNet clk_regs]]
set delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]
# The east column's root hangs below the class table's tree, so the class
# table's registers are balanced first.
balance_subtree clkbuf_0_clk clk_east_root $register_pins $delay_master
balance_subtree clk_east_root {} $register_pins $delay_master
detailed_placement
estimate_parasitics -placement

# Filter banks on the register tree
# Their feeds load the east column's tree, whose registers then read 23 ps
# later at SS (run 37), so that tree is balanced again after them.
source $::env(PROJECT_ROOT)/flow/scripts/bank_clocks.tcl
set block [ord::get_db_block]
set filter_banks {}
foreach entry $::bank_clock_pins {
    set name [lindex $entry 0]
    if {[[[$block findInst $name] getMaster] getName] eq "l1i_partition"} continue
    lappend filter_banks $name
}
feed_banks clk [lsort -dictionary $filter_banks] $::env(BANK_CLOCK_ADVANCE) $::env(BANK_CLOCK_BUFFER) \
    $::env(BANK_FEED_PS_PER_UM)
detailed_placement
estimate_parasitics -placement
balance_subtree clk_east_root {} $register_pins $delay_master
detailed_placement
estimate_parasitics -placement

# Partition trunk, tree balance
source $::env(TOP_HOOKS_DIR)/clock_trunk.tcl


# Port budgets
# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Repair, with delay cells
# The platform bars every *xp* cell, the HBxp67 delay cells among them, which
# give several times a BUFx2's delay for hold. They are freed for this repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

repair_timing_helper

# Hold at the upload inputs
# The upload table's input registers sit on leaves with long wires, whose
# delay scales less between corners than the cell-dominated leaves that the
# port budgets count from: 72 ps early at SS and 48 ps late at FF. The repair
# above inserts delay on these nets and takes it out again (RSZ-0064 at
# -37.0 ps, run 23), so each input register still under the margin gets a
# delay cell at its D pin, while its setup slack can pay for it. With both
# corners loaded, setup here counts from the reference register, about 40 ps
# later than the mean at SS, so sign-off reads that much more setup slack.
source $::env(TOP_HOOKS_DIR)/hold_cells.tcl
set added [insert_hold_cells $::env(HOLD_SLACK_MARGIN) 1 port_hold -placement]
utl::info FLW 938 "$added delay cells at input registers under the hold margin"

detailed_placement
check_placement -verbose

# supply pins of the buffers added above
global_connect

# Balance after repair
foreach corner {slow fast} {
    set arrivals {}
    foreach index {0 1 2 3 4 5 6 7} {
        lappend arrivals [ps [pin_arrival u_cluster$index/clk $corner]]
    }
    utl::info FLW 936 "$corner: partition clock pins $arrivals ps, clk registers\
        [ps [register_mean clk $corner]] ps, clk_ctl registers [ps [register_mean clk_ctl $corner]] ps."
}
