include = ["signoff/rpm_top.limits.toml", "signoff/rpm_top_bumps.toml", "signoff/rpm_top_common.toml"]
design = "design.json"
patience = 3

# CI points this at views of the placed slice, since it does not route the slice.
[vars]
slice_views = "build/rpm_slice/views"
slice_gds = "build/rpm_slice/final/rpm_slice.gds"

[files]
synth = "build/rpm_top/synth/rpm_top.v"
def = "build/rpm_top/final/rpm_top.def"
gds = "build/rpm_top/final/rpm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpm_top_shift.sdc"]

# HAND-OFF VIEWS
# The committed views of this revision equal those that make handoff builds from its routed database.
[[rebuilt]]
committed = "handoff/base/rpm_top_*.lib"
built = "build/handoff/base/rpm_top_*.lib"

[[rebuilt]]
committed = "handoff/base/rpm_top.lef"
built = "build/handoff/base/rpm_top.lef"

[[rebuilt]]
committed = "handoff/base/pin_order.txt"
built = "build/handoff/base/pin_order.txt"
