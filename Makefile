export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES := 6
BUILD := build

# SPEED GRADES
# GRADE names a speed grade (1200 for the 1.2 GHz grade), empty for the base. A grade runs the base's rules
# in folders of its own, with its period and threshold settings from flow/grade_GRADE.mk (grade.mk).
GRADE ?=
GRADES := 1200
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
SYNTH_VTS := LVT RVT
GRADE_SYNTH_ENV :=
GRADE_FLOW_VARS :=
GRADE_SLICE_FLOW_VARS :=
GRADE_SLICE_GRT_FILES :=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

# SLICE SOURCES
SLICE := $(BUILD)/rpm_slice$(GRADE_SUFFIX)
SLICE_RTL = $(filter-out rtl/rpm_top.sv rtl/rpm_clock_mux.sv rtl/rpm_top_%.sv,$(wildcard rtl/*.sv))
SLICE_FUNC_SDC := constraints/rpm_slice_func.sdc
SLICE_SHIFT_SDC := constraints/rpm_slice_shift.sdc
SLICE_NETLIST := $(SLICE)/synth/rpm_slice.v

# LIBRARIES
# Synthesis maps to the slow corner in LVT and RVT. SLVT is left out, and so are the
# flops without a scan twin and those with an asynchronous reset.
SLOW_LIBS := $(foreach vt,$(SYNTH_VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

.PHONY: all
all: slice-place

include tools/tools.mk
-include protocol/model.mk
-include flow/rpm_top/rules.mk
-include flow/rpm_top/eco.mk
include handoff.mk
include grade.mk

.PHONY: FORCE
FORCE:

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and settings, and is rewritten only
# when they change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new.$$$$; \
	  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; \
	  else mv $(1).new.$$$$ $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

# SYNTHESIS
SLICE_SYNTH_ENV = SYNTH_TOP=rpm_slice SYNTH_OUT=$(SLICE)/synth SYNTH_THREADS=$(NUM_CORES) \
  SYNTH_EFFORT=medium SYNTH_SDC=$(SLICE_FUNC_SDC) SYNTH_SOURCES="$(SLICE_RTL)" \
  SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(DONT_USE)"$(GRADE_SYNTH_ENV)

$(SLICE)/stamps/synth: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_FUNC_SDC) $(SYNTH_TCL),$(SYNTH_CMD) $(SLICE_SYNTH_ENV))

$(SLICE_NETLIST): $(SLICE)/stamps/synth
	@mkdir -p $(SLICE)/synth $(SLICE)/logs
	env $(SLICE_SYNTH_ENV) $(SYNTH_CMD) > $(SLICE)/logs/synth.log 2>&1 || { tail -20 $(SLICE)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SLICE)/logs/synth.log

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

# LAYOUT FLOW
# The flow's own make runs single steps (do-*); the order and the restarts are kept here.
SLICE_CONFIG := flow/rpm_slice/config.mk
SLICE_RESULTS := $(SLICE)/results/asap7/rpm_slice/base
SLICE_FLOORPLAN_FILES := $(SLICE_CONFIG) $(SLICE_FUNC_SDC) $(addprefix flow/rpm_slice/,floorplan.tcl pins.tcl macros.tcl scan_swap.tcl pdn.tcl)
SLICE_PLACE_GP_FILES := $(SLICE_CONFIG) flow/rpm_slice/scan_stitch.tcl
SLICE_PLACE_FILES := $(SLICE_CONFIG) flow/rpm_slice/dont_use.tcl
# Layout may size the scan flops, which synthesis must not use.
FLOW_DONT_USE := $(filter-out SDF*,$(DONT_USE))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(CURDIR)/$(SLICE) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"$(GRADE_FLOW_VARS)$(GRADE_SLICE_FLOW_VARS)

$(SLICE)/stamps/floorplan: $(SLICE_NETLIST) FORCE
	$(call stamp,$@,$(SLICE_NETLIST) $(SLICE_FLOORPLAN_FILES),$(ORFS))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE)/stamps/floorplan
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_FUNC_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(SLICE)/stamps/place_gp: $(SLICE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_PLACE_GP_FILES),$(ORFS))

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE)/stamps/place_gp
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE)/stamps/place: $(SLICE_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$@,$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_PLACE_FILES),$(ORFS))

$(SLICE_RESULTS)/3_6_place_repair_timing.odb: $(SLICE)/stamps/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing

.PHONY: slice-floorplan slice-place-gp slice-place
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place-gp: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE)/rpm_slice_placed.def $(SLICE)/rpm_slice_placed.png

# VIEWS OF THE PLACED SLICE
# The router writes the DEF, the timing report and the netlist; openroad draws the picture,
# and ImageMagick cuts it to eight colours for the run records.
$(SLICE)/rpm_slice_placed.def: $(SLICE_RESULTS)/3_6_place_repair_timing.odb flow/rpm_slice/report_place.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rpm_slice/report_place.tcl RUN_LOG_NAME_STEM=report_place
	cp $(SLICE_RESULTS)/3_place_final.def $@

$(SLICE)/rpm_slice_placed.png: $(SLICE)/rpm_slice_placed.def flow/rpm_slice/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rpm_slice/picture.tcl \
	  RUN_LOG_NAME_STEM=picture OPENROAD_EXE=$(shell command -v openroad)
	convert $(SLICE)/rpm_slice_placed_full.png -colors 8 $@

$(SLICE)/rpm_slice_gp.v: $(SLICE_RESULTS)/3_3_place_gp.odb flow/rpm_slice/ci_netlist.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rpm_slice/ci_netlist.tcl RUN_LOG_NAME_STEM=ci_netlist
	cp $(SLICE_RESULTS)/3_3_place_gp.v $@
	cp $(SLICE_RESULTS)/3_3_place_gp.def $(SLICE)/rpm_slice_gp.def

# CLOCK TREE AND ROUTING
# Each stage has its own stamp and restarts alone when its inputs change. The tree step
# of the flow reads 3_place.odb, a copy of detailed placement, so the repaired placement
# is copied there first.
SLICE_REPORTS := $(SLICE)/reports/asap7/rpm_slice/base
SLICE_CTS_FILES := $(SLICE_FUNC_SDC) $(addprefix flow/rpm_slice/,cts.mk cts_pre.tcl cts_post.tcl \
  sram_clock_detach.tcl sram_clock_attach.tcl)
SLICE_STAGE_REPORT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rpm_slice/report_stage.tcl

$(SLICE)/stamps/cts: $(SLICE_RESULTS)/3_6_place_repair_timing.odb FORCE
	$(call stamp,$@,$< $(SLICE_CTS_FILES),$(ORFS))

$(SLICE_RESULTS)/4_cts.odb: $(SLICE)/stamps/cts
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

$(SLICE)/stamps/grt: $(SLICE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$<$(GRADE_SLICE_GRT_FILES),$(ORFS))

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE)/stamps/grt
	$(ORFS) do-5_1_grt

$(SLICE)/stamps/route: $(SLICE_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$<,$(ORFS))

$(SLICE_RESULTS)/5_route.odb: $(SLICE)/stamps/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH
# The flow's last steps write the database, DEF, netlist and SPEF, and stream the GDS with
# the platform's layer map, where pins stand on their own datatype (251).
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

SLICE_FINAL := $(SLICE)/final
SLICE_FINAL_FILES := $(addprefix $(SLICE_FINAL)/rpm_slice,.def .odb .gds .v)

$(SLICE_FINAL_FILES) &: $(SLICE_RESULTS)/6_final.odb
	@mkdir -p $(SLICE_FINAL)
	$(foreach suffix,def odb gds v,cp $(SLICE_RESULTS)/6_final.$(suffix) $(SLICE_FINAL)/rpm_slice.$(suffix);)

$(SLICE)/rpm_slice_routed.png: $(SLICE_FINAL)/rpm_slice.def flow/rpm_slice/picture_route.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rpm_slice/picture_route.tcl \
	  RUN_LOG_NAME_STEM=picture_route OPENROAD_EXE=$(shell command -v openroad) SLICE_FINAL=$(CURDIR)/$(SLICE_FINAL)
	convert $(SLICE)/rpm_slice_routed_full.png -colors 8 $@

.PHONY: slice-final
slice-final: $(SLICE_FINAL_FILES) $(SLICE_REPORTS)/6_final_stage.rpt $(SLICE)/rpm_slice_routed.png

# VIEWS FOR THE TOP
# Each corner's Liberty model and SPEF come from a session with that corner alone, since
# with several loaded every model takes the slow corner's clock-to-output. The LEF
# abstract comes from the typical session.
SLICE_VIEWS := $(SLICE)/views
SLICE_VIEW_CORNERS := slow typical fast
SLICE_VIEW_SDC := $(SLICE_VIEWS)/rpm_slice_views.sdc

$(SLICE_VIEW_SDC): $(SLICE_FUNC_SDC)
	@mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $< > $@

$(SLICE_VIEWS)/rpm_slice_%.lib: $(SLICE_RESULTS)/6_final.odb $(SLICE_VIEW_SDC) flow/rpm_slice/views.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rpm_slice/views.tcl RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
	  SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) SLICE_VIEW_SDC=$(CURDIR)/$(SLICE_VIEW_SDC)

$(SLICE_VIEWS)/rpm_slice.lef: $(SLICE_VIEWS)/rpm_slice_typical.lib

.PHONY: slice-views
slice-views: $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/rpm_slice_$(corner).lib) \
  $(SLICE_VIEWS)/rpm_slice.lef $(SLICE_FINAL)/rpm_slice.v

# STAGE REPORTS
# Timing at the slow and the fast corner with the constraints read again after the tree,
# the tree's latencies and the SRAM branch's offset, on estimated, global-route or
# extracted wires.
$(SLICE_REPORTS)/%_stage.rpt: $(SLICE_RESULTS)/%.odb flow/rpm_slice/report_stage.tcl
	$(SLICE_STAGE_REPORT) RUN_LOG_NAME_STEM=report_$* REPORT_STAGE=$*

.PHONY: slice-cts slice-grt slice-route
slice-cts: $(SLICE_REPORTS)/4_cts_stage.rpt
slice-grt: $(SLICE_REPORTS)/5_1_grt_stage.rpt
slice-route: $(SLICE_RESULTS)/5_route.odb

# CHECKS
.PHONY: slice-check slice-check-gp slice-early slice-early-gp
SLICE_SIGNOFF ?= signoff/rpm_slice.toml

slice-check: $(SLICE)/rpm_slice_placed.def
	python3 scripts/check_floorplan.py $< $(SLICE_CONFIG)

slice-check-gp: $(SLICE)/rpm_slice_gp.v
	python3 scripts/check_floorplan.py --global $(SLICE)/rpm_slice_gp.def $(SLICE_CONFIG)

slice-early: $(SLICE)/rpm_slice_placed.def
	signoff run $(SLICE_SIGNOFF) --early $< --out $(BUILD)/signoff/early_slice

slice-early-gp: $(SLICE)/rpm_slice_gp.v
	signoff run $(SLICE_SIGNOFF) --early $(SLICE)/rpm_slice_gp.def --out $(BUILD)/signoff/early_slice

# TESTS OF THE CHECKS
.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(BUILD)/tests
	python3 scripts/check_floorplan.py tests/cases/turned_macro.def tests/cases/turned_macro.mk \
	  > $(BUILD)/tests/turned_macro.out; test $$? -eq 1
	grep FAIL $(BUILD)/tests/turned_macro.out | diff - tests/cases/turned_macro.expected

# CI
# The CI flow ends after global placement; its netlist, with scan flops and stitched
# chains, is proved equal to the RTL.
.PHONY: slice-ci
slice-ci: test-check-floorplan slice-check-gp slice-equivalence slice-early-gp

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE)

# CI
# Each step is a make target; the runner prints every verdict and a closing count.
SIGNOFF_CORES := 7
CI_STEPS := ci-top-function ci-slice-function ci-crossing slice-ci test-ci-guards top-early-ci ci-grade

.PHONY: ci ci-top-function ci-slice-function
ci:
	python3 scripts/run_steps.py $(CI_STEPS)

ci-top-function:
	signoff run signoff/rpm_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top

ci-slice-function:
	signoff run signoff/rpm_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_slice

# SIGN-OFF
# Rebuilds the slice, the base top and the three ECO revisions (ECO A, ECO B, ECO A on ECO B), and the 1.2 GHz
# grade's slice and top, to GDS with their hand-off views, runs the sign-off command on each of the seven and
# then the project's own checks. It runs outside CI, and every step runs even after an earlier one fails.
# Steps joined by + run side by side: the slice's sign-off beside the tops' flows, the ECOs and the hand-off
# views, and at the end the project's checks on each top layout and the check of the top's Liberty views
# against the routed netlists. The five sign-offs of a top run one at a time, each with SIGNOFF_TOP_CORES threads: three side by side ran out
# of the machine's 47 GB, and one alone took up to 21.8 GB (of 47) at 11 threads. RELEASE=1 (make release)
# gives each run the release bars.
SIGNOFF_TOP_CORES := 13
SIGNOFF_FLAGS = $(if $(RELEASE),--release)
SIGNOFF_STEPS := slice-final slice-views handoff-slice slice-1200-final slice-1200-views handoff-slice-1200 \
    signoff-slice+build-tops signoff-slice-1200 signoff-top signoff-eco-a signoff-eco-b signoff-eco-ab signoff-top-1200 \
    signoff-checks+check-eco-a+check-eco-b+check-eco-ab+check-1200+check-handoff-views+check-handoff-sdc

.PHONY: build-tops
build-tops:
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory eco-a
	$(MAKE) --no-print-directory eco-b
	$(MAKE) --no-print-directory eco-ab
	$(MAKE) --no-print-directory handoff

.PHONY: signoff release signoff-slice signoff-top
signoff:
	python3 scripts/run_steps.py $(SIGNOFF_STEPS)

release:
	$(MAKE) --no-print-directory signoff RELEASE=1

signoff-slice:
	signoff run signoff/rpm_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/rpm_slice

signoff-top:
	signoff run signoff/rpm_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_CORES) --out $(BUILD)/signoff/rpm_top

.PHONY: signoff-checks
signoff-checks:
	$(MAKE) --no-print-directory -j3 checks

include ci.mk
include checks.mk
