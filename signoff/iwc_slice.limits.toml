kind = "block"
kit = "asap7"
cells = 33000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.0261]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram_32x46 = 0.5

[[goal]]
figure = "bench_slice_rate_pct"
min = 50.0

[[goal]]
figure = "die_area_um2"
max = 20800
