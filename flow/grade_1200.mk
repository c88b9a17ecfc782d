# 1.2 GHZ SPEED GRADE
# The base's design, RTL and pins at 833 ps (the grade's limits), closed again by implementation alone: the
# period reaches every session of synthesis, layout and timing as RPM_CLK_PERIOD_PS, which the functional
# constraints read, and layout may take SLVT cells beside LVT and RVT (at most 32% of each level's cells,
# by the threshold check).
GRADE_PERIOD_PS := 833
export RPM_CLK_PERIOD_PS := $(GRADE_PERIOD_PS)
GRADE_SYNTH_ENV = $(space)RPM_CLK_PERIOD_PS=$(GRADE_PERIOD_PS)
# Fill and decap cells come in each flavour used, since the filler must match the implant of the cells
# beside each gap (an LVT and RVT list left the gaps beside SLVT cells unfilled, DPL-0050).
GRADE_FLOW_VARS = $(space)RPM_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) ASAP7_USE_VT="LVT RVT SLVT"

# SLICE
# The slice's repairs keep 20% in hand on slew, and the scan-enable nets, which the functional constraints
# leave untimed, are repaired for slew on the global routes (flow/rpm_slice/scan_enable_slew.tcl): the first
# grade slice left 18 scan-enable pins at 0.345 ns on extracted wires, over the 0.32 ns of the slow library.
# Its tree is built of SLVT buffers, which cut the slice's insertion delay, and with it the top's. Its
# outline is the base's, from the base's committed abstract: taken from the grade's own synthesized area it
# came out one site narrower (154.494 um against 154.548 um), and the top's die with it.
GRADE_SLICE_FLOW_VARS = $(space)SLEW_MARGIN=20 \
    CTS_BUF_LIST="BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" \
    POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rpm_slice/scan_enable_slew.tcl \
    SLICE_OUTLINE_LEF=$(CURDIR)/handoff/rpm_slice/rpm_slice.lef
GRADE_SLICE_GRT_FILES = $(space)flow/rpm_slice/scan_enable_slew.tcl

# TOP
# Its clock runs from the clock mux beside the clk pin through a repeated
# trunk to the centre of the array, where the tree builder starts the split (flow/rpm_top/trunk.tcl; the
# derivation is in the specification's section on the grade). Clock wires go on M5 and above. The tree
# builder takes SLVT buffers and gives every level of the tree but the nets at the registers a rule of
# wider wires (-apply_ndr full), which it also takes unasked where blocks with their own insertion delay
# cover over a quarter of the core, as the slices do: runs g1200-top-04 and g1200-top-05 gave the same
# layout without and with it.
TOP_GRADE_VT := SL
GRADE_TOP_FLOW_VARS = $(space)MIN_CLK_ROUTING_LAYER=M5 PRE_CTS_TCL=flow/rpm_top/trunk.tcl \
    TOP_TRUNK_CELL=BUFx12f_ASAP7_75t_SL TOP_TRUNK_STEP_UM=175 \
    CTS_ARGS="-sink_clustering_enable -repair_clock_nets -apply_ndr full \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}"
# The ECO on the routed top gives a buffer again to each port that the repairs left without one, and holds
# the shift-mode paths from the APB tree into the core's registers to 25 ps: they share none of the trunk,
# which the sign-off reads about 12 ps slower at FF (run g1200-top-06: -4.0 ps at sign-off, +12.0 ps here).
GRADE_TOP_FLOW_VARS += ECO_PORT_BUFFERS=flow/rpm_top/port_buffers.tcl ECO_CROSS_FROM=u_apb.* ECO_CROSS_HOLD_MARGIN=25
GRADE_TOP_CTS_FILES = flow/grade_1200.mk flow/rpm_top/trunk.tcl
GRADE_TOP_ECO_FILES = flow/rpm_top/port_buffers.tcl flow/grade_1200.mk
