include = ["signoff/rpm_top.limits.toml", "signoff/rpm_top_bumps.toml", "signoff/rpm_top_common.toml"]
name = "rpm_top_eco_a"
design = "design.json"
patience = 3

[vars]
slice_views = "build/rpm_slice/views"
slice_gds = "build/rpm_slice/final/rpm_slice.gds"

[files]
synth = "build/rpm_top/synth/rpm_top.v"
def = "build/rpm_top_eco_a/final/rpm_top.def"
gds = "build/rpm_top_eco_a/final/rpm_top.gds"

# The functional constraints are the top's with the change's patch applied (make eco-a).
[[mode]]
name = "func"
sdc = ["build/rpm_top_eco_a/constraints/rpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpm_top_shift.sdc"]

# LOOKUP BUDGETS
[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

# FROZEN
# ECO A sizes, swaps and removes buffers on the lookup port paths of the signed-off top. Its function,
# ports, pins, outline and clock tree stay as they are.
[frozen]
start = "build/rpm_top/final/rpm_top.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "ECO A on the routed top: the slices and the top's clock tree are frozen"

# Up to 6% of the top's 24,563 instances (cells and slices, without fill, decap and tap cells) may be
# added, removed, resized or moved.
[[goal]]
figure = "eco_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1473

# HAND-OFF VIEWS
# The committed views of this revision equal those that make handoff builds from its routed database.
[[rebuilt]]
committed = "handoff/eco_a/rpm_top_*.lib"
built = "build/handoff/eco_a/rpm_top_*.lib"

[[rebuilt]]
committed = "handoff/eco_a/rpm_top.lef"
built = "build/handoff/eco_a/rpm_top.lef"

[[rebuilt]]
committed = "handoff/eco_a/pin_order.txt"
built = "build/handoff/eco_a/pin_order.txt"
