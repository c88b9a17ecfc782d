# ECO A
# The frozen top stays as make builds it. ECO A starts from its signed-off database, with the
# constraints of the change applied to a copy, and writes a flow variant of its own, whose final
# report and GDS steps then run as usual.
ECO_A_BUILD = build/rpm_top_eco_a
ECO_A_SDC = $(ECO_A_BUILD)/constraints/rpm_top_func.sdc
ECO_A_RESULTS = $(TOP_BUILD)/results/asap7/rpm_top/eco_a
ECO_A_FINAL = $(ECO_A_BUILD)/final
ECO_A = FLOW_VARIANT=eco_a ECO_RESULTS=$(CURDIR)/$(ECO_A_RESULTS) ECO_START_DB=../eco/6_final.odb \
    ECO_START_SDC=../eco/6_final.sdc ECO_SDC_FILE=$(ECO_A_SDC) ECO_SETUP_TARGET=8 ECO_HOLD_TARGET=8

$(ECO_A_SDC): constraints/rpm_top_func.sdc eco/eco_a/lookup_budget.patch
	mkdir -p $(@D)
	patch --quiet -o - constraints/rpm_top_func.sdc eco/eco_a/lookup_budget.patch > $@

$(ECO_A_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_final.odb $(ECO_A_SDC) flow/rpm_top/eco_a.tcl \
    flow/rpm_top/eco_paths.tcl flow/rpm_top/modes.tcl
	mkdir -p $(@D)
	$(TOP_BACKEND) run RUN_SCRIPT=flow/rpm_top/eco_a.tcl RUN_LOG_NAME_STEM=eco_a $(ECO_A)
	cp $(ECO_A_SDC) $(ECO_A_RESULTS)/6_1_fill.sdc
	cp $(ECO_A_SDC) $(ECO_A_RESULTS)/6_final.sdc

$(ECO_A_RESULTS)/6_final.odb: $(ECO_A_RESULTS)/6_1_fill.odb
	$(TOP_BACKEND) FLOW_VARIANT=eco_a do-6_report do-gds

ECO_A_FINAL_FILES = $(addprefix $(ECO_A_FINAL)/rpm_top,.def .gds .v .spef)
$(ECO_A_FINAL_FILES) &: $(ECO_A_RESULTS)/6_final.odb
	mkdir -p $(ECO_A_FINAL)
	$(foreach suffix,def gds v spef,cp $(ECO_A_RESULTS)/6_final.$(suffix) $(ECO_A_FINAL)/rpm_top.$(suffix);)

$(ECO_A_BUILD)/routed.png: $(ECO_A_FINAL)/rpm_top.def flow/rpm_top/image.tcl
	PLACED_DEF=$< IMAGE=$@ TOP_SLICE_LEF=$(TOP_SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(TOP_THREADS) flow/rpm_top/image.tcl

.PHONY: eco-a
eco-a: $(ECO_A_FINAL_FILES) $(ECO_A_BUILD)/routed.png

# ECO A CHECKS
# The project's checks of the top on the ECO's layout: threshold mix, floorplan, flat timing with the
# change's constraints, and the scan shift through the top's chains. The RTL is the frozen one, so
# the four-state run of the base stands.
.PHONY: check-eco-a
check-eco-a:
	$(MAKE) --no-print-directory -k check-vt-top check-top-floorplan check-flat-timing check-scan-shift-top \
	    CHECKS=$(BUILD)/checks/eco_a CHECK_TOP_DEF=$(ECO_A_FINAL)/rpm_top.def \
	    CHECK_TOP_NETLIST=$(ECO_A_FINAL)/rpm_top.v FLAT_TOP_SPEF_SS=$(ECO_A_FINAL)/rpm_top.spef \
	    FLAT_SDC_func=$(ECO_A_SDC)

.PHONY: signoff-eco-a
signoff-eco-a:
	signoff run signoff/rpm_top_eco_a.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/rpm_top_eco_a
