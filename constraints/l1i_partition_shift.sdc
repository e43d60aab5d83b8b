# ============================================================================
# l1i_partition_shift.sdc  Partition constraints, scan shift mode
# ============================================================================

# Port budgets are those of the functional mode, in ps against the mean clock
# arrival: 400 ps used outside on the cluster bus, 550 ps on the north edge.

source /opt/signoff/sdc.tcl

set period         10000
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

# Shift mode holds scan_en high, so every flop takes SI and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {![info exists ::env(NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Fanout limit as in mode func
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
# Top buses and scan ports, north edge
# ----------------------------------------------------------------------------

set north_inputs [get_ports {fill_valid fill_beat fill_tag[*] fill_data[*] miss_ready
  inv_valid inv_addr[*] inv_id[*] rst_n scan_in[*]}]
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

set north_outputs [get_ports {miss_valid miss_addr[*] miss_type[*] miss_tag[*] inv_ready
  inv_ack_valid inv_ack_id[*] scan_out[*]}]
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
