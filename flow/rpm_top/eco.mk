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

$(ECO_A_RESULTS)/6_final.odb: $(ECO_A_RESULTS)/6_1_fill.odb | $(TOP_SLICE_GDS)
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
	signoff run signoff/rpm_top_eco_a.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_CORES) --out $(BUILD)/signoff/rpm_top_eco_a

# ECO B
# The DRAM-cache channel's pins move to the east edge at 50%. Like ECO A, it starts from the signed-off
# base database with its own constraints, and writes a flow variant of its own.
ECO_B_BUILD = build/rpm_top_eco_b
ECO_B_SDC = $(ECO_B_BUILD)/constraints/rpm_top_func.sdc
ECO_B_RESULTS = $(TOP_BUILD)/results/asap7/rpm_top/eco_b
ECO_B_FINAL = $(ECO_B_BUILD)/final
ECO_B = FLOW_VARIANT=eco_b ECO_RESULTS=$(CURDIR)/$(ECO_B_RESULTS) ECO_START_DB=../eco/6_final.odb \
    ECO_START_SDC=../eco/6_final.sdc ECO_SDC_FILE=$(ECO_B_SDC) ECO_SETUP_TARGET=8 ECO_HOLD_TARGET=8 \
    ECO_PIN_LAYER=M4 ECO_PIN_FIRST_Y=1.0 ECO_PIN_STEP=0.24 ECO_PIN_LENGTH=0.084 ECO_PIN_WIDTH=0.024 \
    ECO_REPEATER_CELL=BUFx4_ASAP7_75t_L ECO_REPEATER_SPACING=60

$(ECO_B_SDC): constraints/rpm_top_func.sdc eco/eco_b/channel_budget.patch
	mkdir -p $(@D)
	patch --quiet -o - constraints/rpm_top_func.sdc eco/eco_b/channel_budget.patch > $@

$(ECO_B_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_final.odb $(ECO_B_SDC) flow/rpm_top/eco_b.tcl \
    flow/rpm_top/eco_paths.tcl flow/rpm_top/modes.tcl
	mkdir -p $(@D)
	$(TOP_BACKEND) run RUN_SCRIPT=flow/rpm_top/eco_b.tcl RUN_LOG_NAME_STEM=eco_b $(ECO_B)
	cp $(ECO_B_SDC) $(ECO_B_RESULTS)/6_1_fill.sdc
	cp $(ECO_B_SDC) $(ECO_B_RESULTS)/6_final.sdc

$(ECO_B_RESULTS)/6_final.odb: $(ECO_B_RESULTS)/6_1_fill.odb | $(TOP_SLICE_GDS)
	$(TOP_BACKEND) FLOW_VARIANT=eco_b do-6_report do-gds

ECO_B_FINAL_FILES = $(addprefix $(ECO_B_FINAL)/rpm_top,.def .gds .v .spef)
$(ECO_B_FINAL_FILES) &: $(ECO_B_RESULTS)/6_final.odb
	mkdir -p $(ECO_B_FINAL)
	$(foreach suffix,def gds v spef,cp $(ECO_B_RESULTS)/6_final.$(suffix) $(ECO_B_FINAL)/rpm_top.$(suffix);)

$(ECO_B_BUILD)/routed.png: $(ECO_B_FINAL)/rpm_top.def flow/rpm_top/image.tcl
	PLACED_DEF=$< IMAGE=$@ TOP_SLICE_LEF=$(TOP_SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(TOP_THREADS) flow/rpm_top/image.tcl

# The south-east corner, where the channel's pins and repeaters stand.
$(ECO_B_BUILD)/corner.png: $(ECO_B_FINAL)/rpm_top.def flow/rpm_top/image.tcl
	PLACED_DEF=$< IMAGE=$@ IMAGE_AREA="470 0 674.192 40" IMAGE_RESOLUTION=0.1 TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(TOP_THREADS) flow/rpm_top/image.tcl

.PHONY: eco-b
eco-b: $(ECO_B_FINAL_FILES) $(ECO_B_BUILD)/routed.png $(ECO_B_BUILD)/corner.png

# ECO B CHECKS
# The project's checks of the top on ECO B's layout, with the channel's pins on the east edge, and the
# committed pin order compared with the one read from the layout. ECO B leaves the RTL as it is, so the
# four-state run repeats the base's on the same RTL.
ECO_B_PIN_ORDER = eco/eco_b/pin_order.txt

.PHONY: check-eco-b check-eco-b-pin-order pin-order-eco-b
check-eco-b: check-eco-b-pin-order
	$(MAKE) --no-print-directory -k check-vt-top check-top-floorplan check-flat-timing check-scan-shift-top \
	    check-four-state \
	    CHECKS=$(BUILD)/checks/eco_b CHECK_TOP_DEF=$(ECO_B_FINAL)/rpm_top.def CHECK_CHANNEL_EDGE=east \
	    CHECK_TOP_NETLIST=$(ECO_B_FINAL)/rpm_top.v FLAT_TOP_SPEF_SS=$(ECO_B_FINAL)/rpm_top.spef \
	    FLAT_SDC_func=$(ECO_B_SDC)

check-eco-b-pin-order:
	@mkdir -p $(BUILD)/checks/eco_b
	python3 scripts/pin_order.py $(ECO_B_FINAL)/rpm_top.def --output $(BUILD)/checks/eco_b/pin_order.txt
	diff $(ECO_B_PIN_ORDER) $(BUILD)/checks/eco_b/pin_order.txt
	@echo "check-eco-b-pin-order: PASS ($(ECO_B_PIN_ORDER) matches $(ECO_B_FINAL)/rpm_top.def)"

# The bad input is a layout with the channel's pins on the south edge.
.PHONY: test-check-eco-b-pin-order
test-check-eco-b-pin-order:
	@mkdir -p $(CHECKS)/tests
	python3 scripts/pin_order.py tests/cases/wide_channel.def --output $(CHECKS)/tests/wide_channel_pins.txt
	diff -q $(ECO_B_PIN_ORDER) $(CHECKS)/tests/wide_channel_pins.txt > /dev/null; test $$? -eq 1
	@echo "wide_channel: its pin order differs from $(ECO_B_PIN_ORDER), caught"

# Writes the committed pin order from a new layout.
pin-order-eco-b:
	python3 scripts/pin_order.py $(ECO_B_FINAL)/rpm_top.def --output $(ECO_B_PIN_ORDER)

.PHONY: signoff-eco-b
signoff-eco-b:
	signoff run signoff/rpm_top_eco_b.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_CORES) --out $(BUILD)/signoff/rpm_top_eco_b

# ECO A ON ECO B
# The revision with both late changes: ECO A's repair of the lookup ports, run on ECO B's routed
# database with both patches applied to a copy of the constraints, so that the functional mode carries
# the lookup budgets of ECO A and the channel budget of ECO B. Both changes are counted against the
# base, which is what was signed off.
ECO_AB_BUILD = build/rpm_top_eco_ab
ECO_AB_SDC = $(ECO_AB_BUILD)/constraints/rpm_top_func.sdc
ECO_AB_RESULTS = $(TOP_BUILD)/results/asap7/rpm_top/eco_ab
ECO_AB_FINAL = $(ECO_AB_BUILD)/final
ECO_AB = FLOW_VARIANT=eco_ab ECO_RESULTS=$(CURDIR)/$(ECO_AB_RESULTS) ECO_START_DB=../eco_b/6_final.odb \
    ECO_START_SDC=../eco_b/6_final.sdc ECO_SDC_FILE=$(ECO_AB_SDC) ECO_SETUP_TARGET=8 ECO_HOLD_TARGET=8

$(ECO_AB_SDC): constraints/rpm_top_func.sdc eco/eco_a/lookup_budget.patch eco/eco_b/channel_budget.patch
	mkdir -p $(@D)
	patch --quiet -o - constraints/rpm_top_func.sdc eco/eco_a/lookup_budget.patch > $@.a
	patch --quiet -o - $@.a eco/eco_b/channel_budget.patch > $@
	rm -f $@.a

$(ECO_AB_RESULTS)/6_1_fill.odb: $(ECO_B_RESULTS)/6_final.odb $(ECO_AB_SDC) flow/rpm_top/eco_ab.tcl \
    flow/rpm_top/eco_a.tcl flow/rpm_top/eco_paths.tcl flow/rpm_top/modes.tcl
	mkdir -p $(@D)
	$(TOP_BACKEND) run RUN_SCRIPT=flow/rpm_top/eco_ab.tcl RUN_LOG_NAME_STEM=eco_ab $(ECO_AB)
	cp $(ECO_AB_SDC) $(ECO_AB_RESULTS)/6_1_fill.sdc
	cp $(ECO_AB_SDC) $(ECO_AB_RESULTS)/6_final.sdc

$(ECO_AB_RESULTS)/6_final.odb: $(ECO_AB_RESULTS)/6_1_fill.odb | $(TOP_SLICE_GDS)
	$(TOP_BACKEND) FLOW_VARIANT=eco_ab do-6_report do-gds

ECO_AB_FINAL_FILES = $(addprefix $(ECO_AB_FINAL)/rpm_top,.def .gds .v .spef)
$(ECO_AB_FINAL_FILES) &: $(ECO_AB_RESULTS)/6_final.odb
	mkdir -p $(ECO_AB_FINAL)
	$(foreach suffix,def gds v spef,cp $(ECO_AB_RESULTS)/6_final.$(suffix) $(ECO_AB_FINAL)/rpm_top.$(suffix);)

$(ECO_AB_BUILD)/routed.png: $(ECO_AB_FINAL)/rpm_top.def flow/rpm_top/image.tcl
	PLACED_DEF=$< IMAGE=$@ TOP_SLICE_LEF=$(TOP_SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(TOP_THREADS) flow/rpm_top/image.tcl

.PHONY: eco-ab
eco-ab: $(ECO_AB_FINAL_FILES) $(ECO_AB_BUILD)/routed.png

# ECO A ON ECO B CHECKS
# As for ECO B, with both changes' constraints: the channel's pins stay where ECO B put them, in the
# committed order (the first line of the pin order names the DEF it was read from).
.PHONY: check-eco-ab check-eco-ab-pin-order
check-eco-ab: check-eco-ab-pin-order
	$(MAKE) --no-print-directory -k check-vt-top check-top-floorplan check-flat-timing check-scan-shift-top \
	    check-four-state \
	    CHECKS=$(BUILD)/checks/eco_ab CHECK_TOP_DEF=$(ECO_AB_FINAL)/rpm_top.def CHECK_CHANNEL_EDGE=east \
	    CHECK_TOP_NETLIST=$(ECO_AB_FINAL)/rpm_top.v FLAT_TOP_SPEF_SS=$(ECO_AB_FINAL)/rpm_top.spef \
	    FLAT_SDC_func=$(ECO_AB_SDC)

check-eco-ab-pin-order:
	@mkdir -p $(BUILD)/checks/eco_ab
	python3 scripts/pin_order.py $(ECO_AB_FINAL)/rpm_top.def --output $(BUILD)/checks/eco_ab/pin_order.txt
	tail -n +2 $(ECO_B_PIN_ORDER) > $(BUILD)/checks/eco_ab/pin_order_committed.txt
	tail -n +2 $(BUILD)/checks/eco_ab/pin_order.txt | diff $(BUILD)/checks/eco_ab/pin_order_committed.txt -
	@echo "check-eco-ab-pin-order: PASS ($(ECO_B_PIN_ORDER) matches $(ECO_AB_FINAL)/rpm_top.def below its header line)"

# The bad input is a layout with the channel's pins on the south edge.
.PHONY: test-check-eco-ab-pin-order
test-check-eco-ab-pin-order:
	@mkdir -p $(CHECKS)/tests
	python3 scripts/pin_order.py tests/cases/wide_channel.def --output $(CHECKS)/tests/wide_channel_ab_pins.txt
	tail -n +2 $(ECO_B_PIN_ORDER) > $(CHECKS)/tests/pin_order_committed.txt
	tail -n +2 $(CHECKS)/tests/wide_channel_ab_pins.txt | diff -q $(CHECKS)/tests/pin_order_committed.txt - > /dev/null; \
	    test $$? -eq 1
	@echo "wide_channel: its pin order below the header differs from $(ECO_B_PIN_ORDER), caught"

.PHONY: signoff-eco-ab
signoff-eco-ab:
	signoff run signoff/rpm_top_eco_ab.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_CORES) --out $(BUILD)/signoff/rpm_top_eco_ab

# PORT PATH TRACES
# The traced port paths of a routed revision in the layout timer, as the ECO scripts time them
# (flow/rpm_top/port_trace.tcl), in build/trace/REVISION/port_trace.rpt. $(1) revision, $(2) its
# results folder's name, $(3) its functional constraints, $(4) ports for setup at SS, $(5) for hold at FF.
define port_trace
.PHONY: trace-ports-$(1)
trace-ports-$(1):
	mkdir -p build/trace/$(1)
	$$(TOP_BACKEND) FLOW_VARIANT=$(2) run RUN_SCRIPT=flow/rpm_top/port_trace.tcl RUN_LOG_NAME_STEM=port_trace \
	    ECO_START_DB=6_final.odb ECO_START_SDC=6_final.sdc ECO_SDC_FILE=$(3) TRACE_OUT=$(CURDIR)/build/trace/$(1) \
	    TRACE_SETUP="$(4)" TRACE_HOLD="$(5)" > build/trace/$(1)/port_trace.log 2>&1 \
	    || { tail -20 build/trace/$(1)/port_trace.log; exit 1; }
endef
TRACE_PORTS = dc_inv_addr[2] dc_inv_addr[4] dc_note_addr[3] dc_note_credit lk_req_ready[1]
$(eval $(call port_trace,base,eco,constraints/rpm_top_func.sdc,worst-lookup-input $(TRACE_PORTS),worst-input dc_inv_addr[4]))
$(eval $(call port_trace,eco_a,eco_a,$(ECO_A_SDC),worst-lookup-input $(TRACE_PORTS),worst-input dc_inv_addr[4]))
$(eval $(call port_trace,eco_b,eco_b,$(ECO_B_SDC),worst-lookup-input $(TRACE_PORTS),worst-input dc_inv_addr[4]))
$(eval $(call port_trace,eco_ab,eco_ab,$(ECO_AB_SDC),worst-lookup-input $(TRACE_PORTS),worst-input dc_inv_addr[4]))

# The same paths in the timer that the sign-off runs, on the layout and parasitics of a sign-off run's
# timing step (TRACE_SIGNOFF_RUN, e.g. build/signoff/rpm_top_eco_b), at SS for setup and at FF for hold,
# each corner in a session of its own. $(1) revision, $(2) its functional constraints, $(3) setup ports,
# $(4) hold ports.
TRACE_SIGNOFF_RUN ?= build/signoff/rpm_top_$(1)
trace_corner_SS = slow
trace_corner_FF = fast
define port_trace_sta
.PHONY: trace-ports-sta-$(1)
trace-ports-sta-$(1):
	$$(foreach corner,SS FF,$$(foreach reading,signoff mean,mkdir -p build/trace/$(1)/sta_$$(corner) && \
	    TRACE_READING=$$(reading) TRACE_LIBS="$$(call top_cells_at,$$(corner)) $$(dir $$(TOP_SLICE_LIB))rpm_slice_$$(trace_corner_$$(corner)).lib $$(TOP_SRAM_LIBS)" \
	    TRACE_DB=$$(TRACE_SIGNOFF_RUN)/layout/final.odb TRACE_SPEF=$$(TRACE_SIGNOFF_RUN)/parasitics/$$(corner).spef \
	    TRACE_SDC=$(2) TRACE_OUT=build/trace/$(1)/sta_$$(corner) \
	    TRACE_SETUP="$$(if $$(filter SS,$$(corner)),$(3))" TRACE_HOLD="$$(if $$(filter FF,$$(corner)),$(4))" \
	    openroad -no_splash -no_init -threads 1 -exit flow/rpm_top/port_trace_sta.tcl \
	    > build/trace/$(1)/sta_$$(corner)/port_trace_$$(reading).log 2>&1 \
	    || { tail -20 build/trace/$(1)/sta_$$(corner)/port_trace_$$(reading).log; exit 1; };))
endef
$(eval $(call port_trace_sta,eco_b,$(ECO_B_SDC),worst-lookup-input $(TRACE_PORTS),worst-input dc_inv_addr[4]))
$(eval $(call port_trace_sta,eco_a,$(ECO_A_SDC),worst-lookup-input $(TRACE_PORTS),worst-input dc_inv_addr[4]))
$(eval $(call port_trace_sta,eco_ab,$(ECO_AB_SDC),worst-lookup-input $(TRACE_PORTS),worst-input dc_inv_addr[4]))
$(eval $(call port_trace_sta,base,constraints/rpm_top_func.sdc,worst-lookup-input $(TRACE_PORTS),worst-input dc_inv_addr[4]))

# The same paths in the flat check (scripts/flat_timing.tcl), which sets each port delay against the mean
# clock arrival of the top's registers. $(1) revision, $(2) its final folder, $(3) its functional constraints.
TRACE_FLAT_SETUP = lk_req_addr[54] lk_req_addr[70] $(TRACE_PORTS)
TRACE_FLAT_HOLD = lk_req_addr[156] dc_inv_addr[4]
define port_trace_flat
.PHONY: trace-ports-flat-$(1)
trace-ports-flat-$(1):
	$$(MAKE) --no-print-directory check-flat-func CHECKS=build/trace/$(1)/flat CHECK_TOP_NETLIST=$(2)/rpm_top.v \
	    FLAT_TOP_SPEF_SS=$(2)/rpm_top.spef FLAT_SDC_func=$(3) FLAT_TRACE_SETUP="$$(TRACE_FLAT_SETUP)" \
	    FLAT_TRACE_HOLD="$$(TRACE_FLAT_HOLD)"
endef
$(eval $(call port_trace_flat,base,$(TOP_FINAL),constraints/rpm_top_func.sdc))
$(eval $(call port_trace_flat,eco_a,$(ECO_A_FINAL),$(ECO_A_SDC)))
$(eval $(call port_trace_flat,eco_b,$(ECO_B_FINAL),$(ECO_B_SDC)))
$(eval $(call port_trace_flat,eco_ab,$(ECO_AB_FINAL),$(ECO_AB_SDC)))

# The side-by-side tables of the traced paths of a revision (scripts/trace_table.py), from the three
# traces above, in build/trace/REVISION/table.rst.
TRACE_TABLE_PATHS = setup:worst-lookup-input setup:lk_req_addr[54] setup:lk_req_addr[70] setup:dc_inv_addr[2] \
    setup:dc_inv_addr[4] setup:dc_note_addr[3] setup:dc_note_credit setup:lk_req_ready[1] hold:worst-input hold:lk_req_addr[156] hold:dc_inv_addr[4]
define trace_table
.PHONY: trace-table-$(1)
trace-table-$(1):
	python3 scripts/trace_table.py $$(foreach path,$$(TRACE_TABLE_PATHS),--path '$$(path)') \
	    "layout timer, reference register=build/trace/$(1)/port_trace.rpt" \
	    "layout timer, mean=build/trace/$(1)/port_trace_mean.rpt" \
	    "sign-off timer, reference register=build/trace/$(1)/sta_SS/port_trace.rpt" \
	    "sign-off timer, mean=build/trace/$(1)/sta_SS/port_trace_mean.rpt" \
	    "sign-off timer, reference register=build/trace/$(1)/sta_FF/port_trace.rpt" \
	    "sign-off timer, mean=build/trace/$(1)/sta_FF/port_trace_mean.rpt" \
	    "flat check, mean=build/trace/$(1)/flat/flat_func/paths.rpt" > build/trace/$(1)/table.rst
endef
$(foreach revision,base eco_a eco_b eco_ab,$(eval $(call trace_table,$(revision))))

# The tables of all four revisions, for the run record.
CORR_TABLES = runs/corr_01_paths.rst
corr_title_base = Base
corr_title_eco_a = ECO A
corr_title_eco_b = ECO B
corr_title_eco_ab = ECO A on ECO B
.PHONY: corr-tables
corr-tables: $(foreach revision,base eco_a eco_b eco_ab,trace-table-$(revision))
	{ echo ".. generated by make corr-tables with scripts/trace_table.py from the port path traces in build/trace; do not edit"; \
	  echo; echo "==============================="; echo "Traced port paths, side by side"; echo "==============================="; \
	  echo; echo "Reference: the reference register's clock arrival, or the mean where the port delays were set against it."; \
	  echo "External delay: as the session holds it (with the mean inside it for the readings against the mean)."; \
	  echo "Derates: 0.95 early and 1.05 late on cells and nets in every timer and reading, as the constraints set them."; \
	  $(foreach revision,base eco_a eco_b eco_ab,echo; echo "$(corr_title_$(revision))"; \
	    echo "$(corr_title_$(revision))" | sed 's/./-/g'; echo; cat build/trace/$(revision)/table.rst;) } > $(CORR_TABLES)
