# ============================================================================
# tight_clock_slew.tcl  Partition constraints with a 20 ps clock-path slew limit
# ============================================================================
# Usage: tclsh tests/cases/targets/tight_clock_slew.tcl
#        TARGETS_SDC_DIR=build/targets/cases/sdc scripts/check_targets.sh partition

set root   [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
set target $root/build/targets/cases/sdc
file mkdir $target

# Functional mode gets a limit that no clock buffer meets, shift mode none.
set channel [open $target/l1i_partition_func.sdc w]
puts $channel "source $root/constraints/l1i_partition_func.sdc"
puts $channel "set clock_slew_limit 20"
puts $channel "set_max_transition -clock_path \$clock_slew_limit \[all_clocks\]"
close $channel

set channel [open $target/l1i_partition_shift.sdc w]
puts $channel "source $root/constraints/l1i_partition_shift.sdc"
close $channel
puts "wrote $target"
