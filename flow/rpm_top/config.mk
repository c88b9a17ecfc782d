export DESIGN_NAME = rpm_top
export DESIGN_NICKNAME = rpm_top
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's synthesis step (rules.mk), so the flow starts at 1_synth.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = constraints/rpm_top_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# HARDENED SLICE
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB)

# FLOORPLAN
# Four columns and two rows of slices with channels between them, and strips for the top's own logic on the
# north, south and west sides. No strip on the east: the array ends at the die edge.
export TOP_CHANNEL = 12
export TOP_NORTH_STRIP = 25
export TOP_SOUTH_STRIP = 25
export TOP_WEST_STRIP = 20
SLICE_OUTLINE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TOP_SLICE_LEF))
export DIE_AREA := $(shell echo $(SLICE_OUTLINE) | awk '{ printf "0 0 %.3f %.3f", \
    $(TOP_WEST_STRIP) + 4 * $$1 + 3 * $(TOP_CHANNEL), \
    $(TOP_SOUTH_STRIP) + 2 * $$2 + $(TOP_CHANNEL) + $(TOP_NORTH_STRIP) }')
export CORE_AREA := $(DIE_AREA)
export POST_FLOORPLAN_TCL = flow/rpm_top/floorplan.tcl
# The central cluster is mostly wiring (lane heads to eight arbiters, FIFO heads to four lanes), so its
# fence holds its cells at a low fill.
export TOP_LOOKUP_FILL = 0.25
# The DRAM-cache logic takes the east half of the south strip and its pins the eastern quarter of the
# south edge. A fence on the eastern quarter alone pulled the registers that face the western slices too far
# from them.
export TOP_DRAM_CACHE_SHARE = 0.5
export TOP_DRAM_CACHE_PIN_SHARE = 0.25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/rpm_top/pdn.tcl

# PLACE
export LAYER_PARASITICS_FILE = flow/rpm_top/parasitics.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.55
# Timing-driven placement weights nets but adds no buffers. Its buffers were placed around the soft
# blockages of the channels, so transport nets left the channels for the strips and back.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = flow/rpm_top/global_place_post.tcl
export TOP_REGIONS_TCL = flow/rpm_top/regions.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_REGIONS_TCL)
export POST_DETAIL_PLACE_TCL = flow/rpm_top/repair.tcl
export TNS_END_PERCENT = 100

# ROUTE
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
