# ============================================================================
# pdn.tcl  Top-level power grid over partitions and filter banks
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps serve the top's own cells in the channels, the
# north strip and the east column, and stop at the partitions, which block
# M1 to M6. The M7 straps run over the whole die and are the block's supply
# pins, where the chip grid's via stacks land. Over each partition
# pdn_straps.tcl replaces them by a cluster around its pin midpoint.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um: at 5.4 um two clock buffers between straps in the first row
# above the partitions dropped 8.6 mV on their rail (run 30)
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.350

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 array puts cuts 34 nm apart, below the deck's 45 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's supply pins are its M6 straps, joined from the M7 straps
# above them.
define_pdn_grid -macro -cells l1i_partition -name partition -voltage_domains CORE \
    -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Filter banks
# ----------------------------------------------------------------------------
# The banks' M4 supply bars reach the grid through M5 straps of their own,
# three of each net across a bank, joined to the top's M6 straps. With only the
# top's 5.4 um pitch, one M5 strap of each net crossed a bank and the banks
# of the east edge dropped 2.6% (run 13), against under 0.9% elsewhere.
define_pdn_grid -macro -cells fakeram7_256x32 -name filter_bank -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
               $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid filter_bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.8
add_pdn_connect -grid filter_bank -layers {M4 M5}
add_pdn_connect -grid filter_bank -layers {M5 M6}
