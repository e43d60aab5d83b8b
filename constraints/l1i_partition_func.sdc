# ============================================================================
# l1i_partition_func.sdc  Partition constraints, functional mode
# ============================================================================

# Port budgets, in ps against the partition's mean clock arrival.
#
# Cluster bus. The top gives the scheduler 350 ps at its own pins, and adds a
# port buffer (25 ps at SS) and the south channel (at most 12 um of wire and
# the slew it leaves, 25 ps). The partition therefore sees 400 ps used
# outside on every cluster-bus input and output, op_ready included, which is
# the one input that is not registered at the edge.
#
# North edge. The fill, miss, invalidation and acknowledge buses run between
# the top's strip registers and the partition: up to about 400 um of
# repeated wire from the east column or the mid-strip slices. The top keeps
# 550 ps for that wire and its register's clock-to-output, which is the
# external delay here, and leaves the partition 450 ps. The partition
# registers these inputs and drives these outputs from flops in its north
# band. rst_n, scan_en and the scan ports come from the strip alike.
#
# Minimum delays are taken as zero: the top's buffers and wires only add to
# them.

source /opt/signoff/sdc.tcl

set period         1000
set south_budget   400
set north_budget   550

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they are derated 10% both ways.
set banks [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late  1.10 -cell_delay $banks

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Functional mode holds scan_en low. The flow leaves it free instead, so that
# the shift paths through SI get hold repair too.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only between shift and capture, at the 100 MHz shift
  # clock, so its paths to SE and to the clock gates get ten cycles.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views for the top are written without drivers, since the top's own
# buffers drive these pins.
if {![info exists ::env(NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The op buffers' select nets reached 72 loads behind one buffer, whose far
# pins then came 13 ps over the slew limit once routed (run 15). Nets are
# split above this fanout.
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------------
# Cluster bus, south edge
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set south_inputs [get_ports {fetch_valid[*] fetch_addr[*] fetch_flush[*] op_ready[*]}]
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

set south_outputs [get_ports {fetch_ready[*] op_valid[*] op_data[*]}]
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# ----------------------------------------------------------------------------
# Top buses, north edge
# ----------------------------------------------------------------------------

set north_inputs [get_ports {fill_valid fill_beat fill_tag[*] fill_data[*] miss_ready
  inv_valid inv_addr[*] inv_id[*] rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

set north_outputs [get_ports {miss_valid miss_addr[*] miss_type[*] miss_tag[*] inv_ready
  inv_ack_valid inv_ack_id[*] scan_out[*]}]
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
