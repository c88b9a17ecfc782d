kind = "block"
kit = "asap7"
# The requirements' estimate of cells at this level; the size check allows 1.5 times it.
cells = 22000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The slice outline at RTL freeze, at 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 23952
