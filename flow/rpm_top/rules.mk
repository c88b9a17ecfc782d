TOP_BUILD = build/rpm_top$(GRADE_SUFFIX)
TOP_THREADS ?= 8
TOP_NETLIST ?= $(TOP_BUILD)/synth/rpm_top.v
TOP_RTL = rtl/rpm_sync.sv rtl/rpm_clock_gate.sv rtl/rpm_clock_mux.sv $(wildcard rtl/rpm_top_*.sv) rtl/rpm_top.sv
TOP_RESULTS = $(TOP_BUILD)/results/asap7/rpm_top/base
TOP_FUNC_SDC = constraints/rpm_top_func.sdc
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*
# Layout may size the scan flops, which synthesis must not use.
TOP_FLOW_DONT_USE = $(filter-out SDF*,$(TOP_DONT_USE))

# SLICE VIEWS
# The top reads the slice's abstract and Liberty views that the slice's own flow writes from its final
# database, as sign-off does. Before the slice is routed, top-slice-views writes them from its placed
# database instead (TOP_SLICE_LEF and TOP_SLICE_LIB then name those), each corner in a session of its own.
# The slice SDC is read without set_driving_cell, which would count the port driver into every arc.
TOP_SLICE_LEF ?= build/rpm_slice$(GRADE_SUFFIX)/views/rpm_slice.lef
TOP_SLICE_LIB ?= build/rpm_slice$(GRADE_SUFFIX)/views/rpm_slice_slow.lib
TOP_SLICE_DB ?= build/rpm_slice$(GRADE_SUFFIX)/results/asap7/rpm_slice/base/3_6_place_repair_timing.odb
TOP_SLICE_SDC ?= constraints/rpm_slice_func.sdc
TOP_SLICE_VIEWS = $(TOP_BUILD)/slice
TOP_ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# Synthesis maps to LVT and RVT; layout may add a grade's further flavours (TOP_GRADE_VT), which every timing
# session after it reads.
TOP_SYNTH_VT = L R
TOP_VT = $(TOP_SYNTH_VT) $(TOP_GRADE_VT)
TOP_SRAM_LIBS = $(TOP_ASAP7_LIB)/fakeram_256x64.lib $(TOP_ASAP7_LIB)/fakeram_256x128.lib
top_corner_slow = SS
top_corner_typical = TT
top_corner_fast = FF

top_cells_at = $(call top_cells_vt_at,$(1),$(TOP_VT))
top_cells_vt_at = $(foreach vt,$(2),$(TOP_ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(TOP_ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(TOP_ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(TOP_ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(TOP_ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

$(TOP_SLICE_VIEWS)/rpm_slice.sdc: $(TOP_SLICE_SDC)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_SLICE_VIEWS)/rpm_slice.lef: $(TOP_SLICE_DB) flow/rpm_top/slice_views.tcl
	mkdir -p $(@D)
	VIEW_DB=$< VIEW_LEF=$@ $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) flow/rpm_top/slice_views.tcl \
	    > $(TOP_SLICE_VIEWS)/rpm_slice_lef.log 2>&1

$(TOP_SLICE_VIEWS)/rpm_slice_%.lib: $(TOP_SLICE_DB) $(TOP_SLICE_VIEWS)/rpm_slice.sdc flow/rpm_top/slice_views.tcl
	mkdir -p $(@D)
	VIEW_DB=$< VIEW_SDC=$(TOP_SLICE_VIEWS)/rpm_slice.sdc VIEW_LIB=$@ \
	    VIEW_LIBS="$(call top_cells_at,$(top_corner_$*)) $(TOP_SRAM_LIBS)" \
	    $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) flow/rpm_top/slice_views.tcl > $(TOP_SLICE_VIEWS)/rpm_slice_$*.log 2>&1

.PHONY: top-slice-views
top-slice-views: $(TOP_SLICE_VIEWS)/rpm_slice.lef $(foreach corner,slow typical fast,$(TOP_SLICE_VIEWS)/rpm_slice_$(corner).lib)

# SYNTHESIS
# The slice is a black box, timed by its slow view and placed by its abstract. Every cell keeps its unit's
# path in the flat netlist, since the floorplan fences the units by name.
TOP_SYNTH_ENV = SYNTH_TOP=rpm_top SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_THREADS=$(TOP_THREADS) SYNTH_EFFORT=medium \
    SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SOURCES="$(TOP_RTL)" SYNTH_LIBS="$(call top_cells_vt_at,SS,$(TOP_SYNTH_VT)) $(TOP_SLICE_LIB)" \
    SYNTH_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TOP_SLICE_LEF)" \
    SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_BLACKBOXES=rpm_slice SYNTH_KEEP_PATHS=1

$(TOP_NETLIST): $(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LEF) $(SYNTH_TCL)
	mkdir -p $(@D)
	env $(TOP_SYNTH_ENV) $(SYNTH_CMD) > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# FLOORPLAN AND PLACEMENT
# The flow starts from the netlist above. Make is told that the flow's own synthesis results are current, or
# it would run its synthesis again.
# Every revision and grade keeps the pins of the first release, so that the chip's routing to the block does
# not change: each pin is placed from the committed pin order and abstract of the base, and the flow's pin
# placer stays out.
TOP_PIN_FLOW_VARS = FOOTPRINT_TCL=flow/rpm_top/base_pins.tcl TOP_BASE_PIN_ORDER=handoff/base/pin_order.txt \
    TOP_BASE_LEF=handoff/base/rpm_top.lef
TOP_PIN_FILES = flow/rpm_top/base_pins.tcl handoff/base/pin_order.txt handoff/base/rpm_top.lef
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/rpm_top/config.mk WORK_HOME=$(TOP_BUILD) \
    NUM_CORES=$(TOP_THREADS) TOP_NETLIST=$(TOP_NETLIST) TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
    $(TOP_PIN_FLOW_VARS) DONT_USE_CELLS="$(TOP_FLOW_DONT_USE)"$(GRADE_FLOW_VARS)$(GRADE_TOP_FLOW_VARS) \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_FUNC_SDC)
	mkdir -p $(@D)
	cp $< $@

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) \
    flow/rpm_top/config.mk flow/rpm_top/floorplan.tcl flow/rpm_top/pdn.tcl flow/rpm_slice/scan_swap.tcl \
    $(TOP_PIN_FILES)
	$(TOP_FLOW) clean_floorplan
	$(TOP_FLOW) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/rpm_top/regions.tcl flow/rpm_top/repair.tcl \
    flow/rpm_top/parasitics.tcl flow/rpm_top/scan_stitch.tcl flow/rpm_top/global_place_post.tcl
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) place

.PHONY: top-floorplan top-place
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

# DEF, PATHS AND PICTURE
# The sign-off's early run reads the DEF: constraints in every mode and corner, and the taps.
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: top-early
top-early: $(TOP_BUILD)/placed.def
	signoff run signoff/rpm_top.toml --early $< --out $(TOP_BUILD)/early -j $(TOP_THREADS)

$(TOP_BUILD)/reports/placed_paths.txt: $(TOP_RESULTS)/3_place.odb flow/rpm_top/paths.tcl flow/rpm_top/parasitics.tcl
	mkdir -p $(@D)
	PLACED_DB=$< PLACED_SDC=$(TOP_FUNC_SDC) TOP_LIBS="$(call top_cells_at,SS) $(TOP_SLICE_LIB)" \
	    $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) flow/rpm_top/paths.tcl > $@

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/rpm_top/image.tcl
	PLACED_DEF=$< IMAGE=$@ TOP_SLICE_LEF=$(TOP_SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(TOP_THREADS) flow/rpm_top/image.tcl

.PHONY: top-def top-paths top-image
top-def: $(TOP_BUILD)/placed.def
top-paths: $(TOP_BUILD)/reports/placed_paths.txt
top-image: $(TOP_BUILD)/placed.png

# CONGESTION
# A trial global route of the placed top, before the clock tree, to judge the channels and strips.
$(TOP_BUILD)/reports/placed_congestion.txt: $(TOP_RESULTS)/3_place.odb flow/rpm_top/congestion.tcl
	mkdir -p $(@D)
	PLACED_DB=$< CONGESTION_REPORT=$(TOP_BUILD)/reports/placed_congestion.rpt \
	    $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) flow/rpm_top/congestion.tcl > $@ 2>&1

.PHONY: top-congestion
top-congestion: $(TOP_BUILD)/reports/placed_congestion.txt

# CLOCK TREE, ROUTING AND FINISH
# These stages read backend.mk, which takes the placement's settings and adds the two corners and the
# hooks, so a change there restarts the tree and not the placement. The slice's fast view and GDS are
# order-only prerequisites: made when missing (in a fresh clone), and never a reason to run a stage again.
TOP_SLICE_FAST_LIB ?= $(dir $(TOP_SLICE_LIB))rpm_slice_fast.lib
TOP_SLICE_GDS ?= build/rpm_slice$(GRADE_SUFFIX)/final/rpm_slice.gds
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/rpm_top/base
TOP_FINAL = $(TOP_BUILD)/final
TOP_BACKEND = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/rpm_top/backend.mk WORK_HOME=$(TOP_BUILD) \
    NUM_CORES=$(TOP_THREADS) TOP_NETLIST=$(TOP_NETLIST) TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
    TOP_SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) TOP_SLICE_GDS=$(TOP_SLICE_GDS) $(TOP_PIN_FLOW_VARS) \
    DONT_USE_CELLS="$(TOP_FLOW_DONT_USE)"$(GRADE_FLOW_VARS)$(GRADE_TOP_FLOW_VARS) -o $(TOP_RESULTS)/1_2_yosys.v \
    -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FUNC_SDC) constraints/rpm_top_shift.sdc \
    flow/rpm_top/backend.mk flow/rpm_top/ports.tcl flow/rpm_top/cts_post.tcl flow/rpm_top/clock_figures.tcl \
    flow/rpm_top/modes.tcl $(GRADE_TOP_CTS_FILES) | $(TOP_SLICE_FAST_LIB)
	$(TOP_BACKEND) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/rpm_top/grt_post.tcl
	$(TOP_BACKEND) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report writes the database, DEF, netlist and SPEF, and the GDS step merges the slice's GDS.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb flow/rpm_top/final_pre.tcl | $(TOP_SLICE_GDS)
	$(TOP_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO ON THE ROUTED TOP
# The last slew and hold misses are mended on the routed database: the slew misses by the repair on the
# extracted wires, and hold by a buffer before each endpoint under the margin in either mode. The new and
# changed cells are placed and routed incrementally. The result is the fill stage of the eco variant,
# from which the flow's final report and GDS steps run as usual.
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/rpm_top/eco
TOP_ECO = ECO_RESULTS=$(CURDIR)/$(TOP_ECO_RESULTS) ECO_HOLD_MARGIN=5 ECO_HOLD_LIMIT=100 \
    ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_ROUNDS=4 ECO_SLEW_MARGIN=10 ECO_SETUP_THRESHOLD=-1.0

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb flow/rpm_top/eco_route.tcl flow/rpm_top/modes.tcl \
    $(GRADE_TOP_ECO_FILES)
	mkdir -p $(@D)
	$(TOP_BACKEND) run RUN_SCRIPT=flow/rpm_top/eco_route.tcl RUN_LOG_NAME_STEM=eco_route $(TOP_ECO)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb | $(TOP_SLICE_GDS)
	$(TOP_BACKEND) FLOW_VARIANT=eco do-6_report do-gds

TOP_FINAL_FILES = $(addprefix $(TOP_FINAL)/rpm_top,.def .gds .v .spef)
$(TOP_FINAL_FILES) &: $(TOP_ECO_RESULTS)/6_final.odb
	mkdir -p $(TOP_FINAL)
	$(foreach suffix,def gds v spef,cp $(TOP_ECO_RESULTS)/6_final.$(suffix) $(TOP_FINAL)/rpm_top.$(suffix);)

# STAGE REPORTS
# Tree figures and slack at both corners, with the constraints read again after the tree, on estimated,
# global-route or extracted wires.
$(TOP_REPORTS)/%_stage.rpt: $(TOP_RESULTS)/%.odb flow/rpm_top/stage_report.tcl flow/rpm_top/clock_figures.tcl \
    flow/rpm_top/load_stage.tcl \
    flow/rpm_top/modes.tcl
	$(TOP_BACKEND) run RUN_SCRIPT=flow/rpm_top/stage_report.tcl RUN_LOG_NAME_STEM=report_$* REPORT_STAGE=$* \
	    > /dev/null
	cp $(TOP_BUILD)/logs/asap7/rpm_top/base/report_$*.log $@

TOP_ECO_REPORTS = $(TOP_BUILD)/reports/asap7/rpm_top/eco
$(TOP_ECO_REPORTS)/6_final_stage.rpt: $(TOP_ECO_RESULTS)/6_final.odb flow/rpm_top/stage_report.tcl flow/rpm_top/load_stage.tcl \
    flow/rpm_top/clock_figures.tcl flow/rpm_top/modes.tcl
	$(TOP_BACKEND) FLOW_VARIANT=eco run RUN_SCRIPT=flow/rpm_top/stage_report.tcl RUN_LOG_NAME_STEM=report_6_final \
	    REPORT_STAGE=6_final > /dev/null
	cp $(TOP_BUILD)/logs/asap7/rpm_top/eco/report_6_final.log $@

# ROUTED PICTURE
$(TOP_BUILD)/routed.png: $(TOP_FINAL)/rpm_top.def flow/rpm_top/image.tcl
	PLACED_DEF=$< IMAGE=$@ TOP_SLICE_LEF=$(TOP_SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(TOP_THREADS) flow/rpm_top/image.tcl

.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_REPORTS)/4_cts_stage.rpt
top-grt: $(TOP_REPORTS)/5_1_grt_stage.rpt
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL_FILES) $(TOP_REPORTS)/6_final_stage.rpt $(TOP_ECO_REPORTS)/6_final_stage.rpt \
    $(TOP_BUILD)/routed.png

# POWER SOURCES
# Feed points for the sign-off's drop analysis: a bump grid of 50 um for each rail, each bump a 16 um pad
# over an M9 strap, printed as the configuration's [power] lines.
.PHONY: top-power-sources
top-power-sources: $(TOP_FINAL)/rpm_top.def
	python3 flow/rpm_top/power_sources.py $< --pitch 50 --pad 16

# CLOCK PATHS
# The cells from the clk pin to each slice clock pin, with places, wires and arrivals, after a stage.
$(TOP_REPORTS)/%_clock_paths.rpt: $(TOP_RESULTS)/%.odb flow/rpm_top/clock_path.tcl flow/rpm_top/clock_figures.tcl \
    flow/rpm_top/load_stage.tcl
	$(TOP_BACKEND) run RUN_SCRIPT=flow/rpm_top/clock_path.tcl RUN_LOG_NAME_STEM=clock_paths_$* REPORT_STAGE=$* \
	    > /dev/null
	cp $(TOP_BUILD)/logs/asap7/rpm_top/base/clock_paths_$*.log $@

# PATHS BETWEEN THE TOP AND THE SLICES
# The worst paths each way with their CRPR and clock arrivals, after a stage.
CRPR_PATHS := 10
$(TOP_REPORTS)/%_crpr_paths.rpt: $(TOP_RESULTS)/%.odb flow/rpm_top/crpr_path.tcl flow/rpm_top/load_stage.tcl
	$(TOP_BACKEND) run RUN_SCRIPT=flow/rpm_top/crpr_path.tcl RUN_LOG_NAME_STEM=crpr_paths_$* REPORT_STAGE=$* \
	    CRPR_PATHS=$(CRPR_PATHS) > /dev/null
	cp $(TOP_BUILD)/logs/asap7/rpm_top/base/crpr_paths_$*.log $@

# The same two reports on the routed top after its ECO.
$(TOP_ECO_REPORTS)/6_final_%_paths.rpt: $(TOP_ECO_RESULTS)/6_final.odb flow/rpm_top/%_path.tcl \
    flow/rpm_top/load_stage.tcl flow/rpm_top/clock_figures.tcl
	$(TOP_BACKEND) FLOW_VARIANT=eco run RUN_SCRIPT=flow/rpm_top/$*_path.tcl RUN_LOG_NAME_STEM=$*_paths_6_final \
	    REPORT_STAGE=6_final CRPR_PATHS=$(CRPR_PATHS) > /dev/null
	cp $(TOP_BUILD)/logs/asap7/rpm_top/eco/$*_paths_6_final.log $@

.PHONY: top-clock-paths
top-clock-paths: $(TOP_ECO_REPORTS)/6_final_clock_paths.rpt $(TOP_ECO_REPORTS)/6_final_crpr_paths.rpt
