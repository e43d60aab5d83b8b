kind = "block"
kit = "asap7"
cells = 44000

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_64x28 = 1.5

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_hit_ops_per_cycle"
min = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

[[goal]]
figure = "die_area_um2"
max = 14067
