kind = "block"
kit = "asap7"
# The requirements' estimate of cells at this level; the size check allows 1.5 times it.
cells = 13000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_pct = [0, 58]
output_pct = [0, 58]

[[timing.port]]
name = ["dc_*"]
modes = ["func"]
input_pct = [0, 42]
output_pct = [0, 42]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_lookup_rate"
min = 3.96

# The die outline at RTL freeze: eight slices at 53% utilization, channels of at most 12 um,
# and the top's strips (674.192 x 371.960 um).
[[goal]]
figure = "die_area_um2"
max = 250773
