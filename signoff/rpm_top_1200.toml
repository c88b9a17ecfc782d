include = ["signoff/rpm_top_1200.limits.toml", "signoff/rpm_top_bumps.toml", "signoff/rpm_top_common.toml"]
design = "design.json"
patience = 3

# The 1.2 GHz grade of the top: the base's RTL, bench, constraints and pins, with the grade's slice inside
# and the period given to the functional constraints in every session. The workload runs at that period.
[vars]
slice_views = "build/rpm_slice_1200/views"
slice_gds = "build/rpm_slice_1200/final/rpm_slice.gds"

[files]
synth = "build/rpm_top_1200/synth/rpm_top.v"
def = "build/rpm_top_1200/final/rpm_top.def"
gds = "build/rpm_top_1200/final/rpm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpm_top_func.sdc"]
vars = { RPM_CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/rpm_top_shift.sdc"]

[power]
workload = "+test=workload +period_ns=0.833"

# HAND-OFF VIEWS
# The committed views of the grade equal those that make handoff builds from its routed database.
[[rebuilt]]
committed = "handoff/grade_1200/rpm_top_*.lib"
built = "build/handoff/grade_1200/rpm_top_*.lib"

[[rebuilt]]
committed = "handoff/grade_1200/rpm_top.lef"
built = "build/handoff/grade_1200/rpm_top.lef"

[[rebuilt]]
committed = "handoff/grade_1200/pin_order.txt"
built = "build/handoff/grade_1200/pin_order.txt"
