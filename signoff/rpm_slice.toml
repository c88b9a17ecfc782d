include = ["signoff/rpm_slice.limits.toml", "signoff/rpm_slice_common.toml"]
design = "designs/rpm_slice.json"

[files]
synth = "build/rpm_slice/synth/rpm_slice.v"
def = "build/rpm_slice/final/rpm_slice.def"
gds = "build/rpm_slice/final/rpm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpm_slice_shift.sdc"]

# HAND-OFF VIEWS
# The committed views of the slice equal those that make handoff-slice builds from its routed database.
[[rebuilt]]
committed = "handoff/rpm_slice/rpm_slice_*.lib"
built = "build/handoff/rpm_slice/rpm_slice_*.lib"

[[rebuilt]]
committed = "handoff/rpm_slice/rpm_slice.lef"
built = "build/handoff/rpm_slice/rpm_slice.lef"
