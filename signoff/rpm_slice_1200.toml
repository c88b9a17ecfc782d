include = ["signoff/rpm_slice_1200.limits.toml", "signoff/rpm_slice_common.toml"]
design = "designs/rpm_slice.json"

# The 1.2 GHz grade of the slice: the base's RTL, bench and constraints, the period given to the constraints
# in every session.
[files]
synth = "build/rpm_slice_1200/synth/rpm_slice.v"
def = "build/rpm_slice_1200/final/rpm_slice.def"
gds = "build/rpm_slice_1200/final/rpm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpm_slice_func.sdc"]
vars = { RPM_CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/rpm_slice_shift.sdc"]

[power]
workload = "+test=workload +period_ns=0.833"

# HAND-OFF VIEWS
# The committed views of the grade's slice equal those that make handoff-slice-1200 builds from its routed
# database.
[[rebuilt]]
committed = "handoff/rpm_slice_1200/rpm_slice_*.lib"
built = "build/handoff/rpm_slice_1200/rpm_slice_*.lib"

[[rebuilt]]
committed = "handoff/rpm_slice_1200/rpm_slice.lef"
built = "build/handoff/rpm_slice_1200/rpm_slice.lef"
