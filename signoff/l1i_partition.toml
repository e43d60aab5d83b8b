# ============================================================================
# l1i_partition.toml  Sign-off settings of the cluster partition
# ============================================================================

include = "signoff/l1i_partition.limits.toml"
design  = "designs/l1i_partition.json"

# The partition's build folder; -D build=FOLDER judges another build
[vars]
build = "build/l1i_partition"

[files]
synth = "$build/1_2_yosys.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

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
sdc  = ["constraints/l1i_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l1i_partition_shift.sdc"]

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
names  = ["miss_type", "miss_tag[2]"]
reason = "request type 1 and miss slots 4 to 7 are reserved for the prefetcher of the final RTL drop, so the base drives them low"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and stitched after global placement"
