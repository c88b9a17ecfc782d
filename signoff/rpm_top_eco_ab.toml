include = ["signoff/rpm_top.limits.toml", "signoff/rpm_top_bumps.toml", "signoff/rpm_top_common.toml"]
name = "rpm_top_eco_ab"
design = "design.json"
patience = 3

[vars]
slice_views = "build/rpm_slice/views"
slice_gds = "build/rpm_slice/final/rpm_slice.gds"

[files]
synth = "build/rpm_top/synth/rpm_top.v"
def = "build/rpm_top_eco_ab/final/rpm_top.def"
gds = "build/rpm_top_eco_ab/final/rpm_top.gds"

# The functional constraints are the top's with both changes' patches applied (make eco-ab).
[[mode]]
name = "func"
sdc = ["build/rpm_top_eco_ab/constraints/rpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpm_top_shift.sdc"]

# LOOKUP BUDGETS (ECO A)
[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

# CHANNEL BUDGETS (ECO B)
[[timing.port]]
name = ["dc_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# FROZEN
# ECO A applied on ECO B's routed top, counted against the base that was signed off: the channel's pins
# move to the east edge with their repeaters, and buffers on the lookup and channel paths are swapped,
# resized or removed. The function, the ports, the other pins, the outline and the clock tree stay.
[frozen]
start = "build/rpm_top/final/rpm_top.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["dc_*"]
reason = "ECO A on ECO B's routed top: the slices and the top's clock tree are frozen, and only the 97 pins of the DRAM-cache channel move, to the east edge"

# Both changes together may add, remove, resize or move up to 6% of the top's 24,563 instances (cells
# and slices, without fill, decap and tap cells), counted against the base.
[[goal]]
figure = "eco_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1473

# HAND-OFF VIEWS
# The committed views of this revision equal those that make handoff builds from its routed database.
[[rebuilt]]
committed = "handoff/eco_ab/rpm_top_*.lib"
built = "build/handoff/eco_ab/rpm_top_*.lib"

[[rebuilt]]
committed = "handoff/eco_ab/rpm_top.lef"
built = "build/handoff/eco_ab/rpm_top.lef"

[[rebuilt]]
committed = "handoff/eco_ab/pin_order.txt"
built = "build/handoff/eco_ab/pin_order.txt"
