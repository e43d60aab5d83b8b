# ============================================================================
# l1i_partition_final.toml  Sign-off of the partition's final revision
# ============================================================================

include = "signoff/l1i_partition.limits.toml"
name    = "l1i_partition-final"
design  = "build/eco/src/designs/l1i_partition.json"

# The final revision's build folder, and the base it must keep
[vars]
build = "build/l1i_partition_final"
base  = "build/l1i_partition"

[files]
synth = "$build/1_2_yosys.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# The drop closes in the base outline with every pin in place.
[frozen]
start  = "$base/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "the final RTL drop is absorbed after netlist freeze, and the top keeps the base partition's abstract"

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

# The filter banks stand in the top, where the bench tests this partition.
[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/src/constraints/l1i_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/constraints/l1i_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's in the functional constraints
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = ["fill_*", "miss_*", "inv_*", "rst_n", "scan_*"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["miss_type[1]"]
reason = "request types 2 and 3 are unused, so the prefetcher of the final revision drives only miss_type[0] (specification, section 12.4)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and stitched after global placement"
