# ============================================================================
# l1i_top_func_300ps.sdc  Functional constraints with clk tightened to 300 ps
# ============================================================================
# Units: ps and fF (ASAP7 libraries).
#
# A copy of the functional constraints in which both clocks run more than
# three times faster, so that flat timing must report negative setup slack.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period    300
set control_period 600

create_clock -name clk -period $core_period [get_ports clk]

# clk_ctl is divided from clk outside the block and rises with every second
# clk rise, so it is declared on its pin with an aligned waveform and timed
# together with clk. Every clk to clk_ctl crossing is a synchronous path.
create_clock -name clk_ctl -period $control_period \
    -waveform [list 0 [expr {$control_period / 2}]] [get_ports clk_ctl]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan enable and test mode are held off in sign-off's functional mode. The
# flow reads this file without SIGNOFF_MODE and leaves them free, so that the
# scan paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Both change only between shift and capture at the 100 MHz shift clock,
    # so their paths to SE, the clock gates and the reset release get ten
    # core cycles in the flow.
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold  9  -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Reserved partition outputs
# ----------------------------------------------------------------------------
# The base partition drives miss_type and miss_tag[2] low, since both are
# reserved for the prefetcher, and its timing view has no arc to them. The
# constant is stated here, so that the arbiter's slice flops behind these
# pins are not taken as unconstrained inputs.
set_case_analysis 0 [get_pins {u_cluster*/miss_type[*] u_cluster*/miss_tag[2]}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set port_driver BUFx2_ASAP7_75t_R
set port_load   2.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The filter banks have a typical view only, so they take 10%. The partition
# has slow and fast views and keeps the 5% above.
set filter_bank [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 $filter_bank
set_timing_derate -late  -cell_delay 1.10 $filter_bank

# ----------------------------------------------------------------------------
# Port budgets at the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge    [at_mean_arrival clk]
set control_edge [at_mean_arrival clk_ctl]

proc inputs_of {pattern} {
    return [get_ports -quiet -filter "direction == input" $pattern]
}
proc outputs_of {pattern} {
    return [get_ports -quiet -filter "direction == output" $pattern]
}

# cluster buses
set cluster_budget 350
set_input_delay  {*}$core_edge -max $cluster_budget [inputs_of cluster*]
set_input_delay  {*}$core_edge -min 0               [inputs_of cluster*]
set_output_delay {*}$core_edge -max $cluster_budget [outputs_of cluster*]
set_output_delay {*}$core_edge -min 0               [outputs_of cluster*]

# L2 port
set l2_budget 450
set_input_delay  {*}$core_edge -max $l2_budget [inputs_of l2_*]
set_input_delay  {*}$core_edge -min 0          [inputs_of l2_*]
set_output_delay {*}$core_edge -max $l2_budget [outputs_of l2_*]
set_output_delay {*}$core_edge -min 0          [outputs_of l2_*]

# upload stream and launches
set upload_budget 550
set_input_delay  {*}$core_edge -max $upload_budget [inputs_of up_*]
set_input_delay  {*}$core_edge -min 0              [inputs_of up_*]
set_output_delay {*}$core_edge -max $upload_budget [outputs_of up_*]
set_output_delay {*}$core_edge -min 0              [outputs_of up_*]

# AXI4-Lite control, on clk_ctl
set control_budget 1000
set_input_delay  {*}$control_edge -max $control_budget [inputs_of ctl_*]
set_input_delay  {*}$control_edge -min 0               [inputs_of ctl_*]
set_output_delay {*}$control_edge -max $control_budget [outputs_of ctl_*]
set_output_delay {*}$control_edge -min 0               [outputs_of ctl_*]

# scan and test ports; chain 35 is the clk_ctl domain's
set test_budget 500
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_test [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay  {*}$core_edge    -max $test_budget $core_test
set_input_delay  {*}$core_edge    -min 0            $core_test
set_input_delay  {*}$control_edge -max $test_budget [get_ports {scan_in[35]}]
set_input_delay  {*}$control_edge -min 0            [get_ports {scan_in[35]}]
set_output_delay {*}$core_edge    -max $test_budget $core_scan_out
set_output_delay {*}$core_edge    -min 0            $core_scan_out
set_output_delay {*}$control_edge -max $test_budget [get_ports {scan_out[35]}]
set_output_delay {*}$control_edge -min 0            [get_ports {scan_out[35]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both reset pins are asynchronous and go only to the first stage of their
# two-flop synchroniser. The pin-to-synchroniser path is bounded instead of
# given a clocked budget, and has no hold check because the synchroniser
# resolves the arrival.
set reset_bound 300
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_ctl_n]
set_false_path -hold -from [get_ports rst_ctl_n]
