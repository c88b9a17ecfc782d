# CI GUARDS
# CI runs the slice through global placement. The flow and check_floorplan.py judge the
# macros, the sign-off's early run the constraints, and the supply check below the grid and
# the supply pins, which the early run leaves to the routed layout.
CI_THREADS := 3
CI_TESTS := $(BUILD)/tests/ci
CHECK_SUPPLY = CHECK_LEFS="$(SYNTH_LEFS)" $(OPENROAD_EXE) -exit -no_init -threads $(CI_THREADS) scripts/check_supply.tcl

# Prints the verdict lines of a check's log, or its tail when it has none.
show_verdicts = grep -E '^(PASS|FAIL|check_supply)' $(1) || tail -20 $(1)

.PHONY: slice-check-supply
slice-check-supply: $(SLICE)/rpm_slice_gp.v
	CHECK_DEF=$(SLICE)/rpm_slice_gp.def $(CHECK_SUPPLY) > $(SLICE)/check_supply.log 2>&1; \
	  status=$$?; $(call show_verdicts,$(SLICE)/check_supply.log); exit $$status

slice-ci: slice-check-supply

# PLANTED FAULTS
# Each bad input in tests/cases is a patch. It is planted in a copy of one flow script, or of
# the project's sources, and the CI step that must catch it runs on that copy.
ci_case = $(CI_TESTS)/$(1)
ci_results = $(call ci_case,$(1))/results/asap7/rpm_slice/base
ci_flow = $(ORFS) NUM_CORES=$(CI_THREADS) WORK_HOME=$(CURDIR)/$(call ci_case,$(1))

# The flow from the slice's netlist through global placement, with the patched copy of one
# script in place of the committed one: $(1) case, $(2) flow variable, $(3) script.
define ci_flow_case
	rm -rf $(call ci_case,$(1))
	mkdir -p $(call ci_results,$(1))
	patch -s -o $(call ci_case,$(1))/$(notdir $(3)) $(3) tests/cases/$(1).patch
	cp $(SLICE_NETLIST) $(call ci_results,$(1))/1_2_yosys.v
	cp $(SLICE_FUNC_SDC) $(call ci_results,$(1))/1_2_yosys.sdc
	$(call ci_flow,$(1)) $(2)=$(CURDIR)/$(call ci_case,$(1))/$(notdir $(3)) \
	  do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
endef

.PHONY: test-ci-guards test-ci-overlapping-macros test-ci-unreached-macros test-ci-unconnected-supply
# Unconstrained endpoints and constraints that match nothing are judged by the sign-off's
# early run (slice-early-gp), which is not tested here.
test-ci-guards: test-ci-overlapping-macros test-ci-unreached-macros test-ci-unconnected-supply

# ILLEGAL MACRO
# The flow's own macro placement refuses an overlap. The good input is the slice's own
# global placement, which CI has made.
test-ci-overlapping-macros: $(SLICE)/rpm_slice_gp.v
	$(call ci_flow_case,overlapping_macros,MACRO_PLACEMENT_TCL,flow/rpm_slice/macros.tcl) \
	  > $(call ci_case,overlapping_macros)/flow.log 2>&1; \
	  status=$$?; test $$status -ne 0 || { echo "overlapping_macros: the flow passed"; exit 1; }
	grep -E 'ERROR MPL-0041' $(call ci_case,overlapping_macros)/flow.log
	@echo "overlapping_macros: caught by the floorplan"

# UNCONNECTED SUPPLY
# The flow passes with both faults, and the supply check on its DEF must fail. The good input
# is the slice's own DEF, which must pass the same check.
define ci_supply_case
	$(call ci_flow_case,$(1),PDN_TCL,flow/rpm_slice/pdn.tcl) > $(call ci_case,$(1))/flow.log 2>&1 \
	  || { tail -20 $(call ci_case,$(1))/flow.log; exit 1; }
	$(call ci_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/rpm_slice/ci_netlist.tcl RUN_LOG_NAME_STEM=ci_netlist \
	  >> $(call ci_case,$(1))/flow.log 2>&1 || { tail -20 $(call ci_case,$(1))/flow.log; exit 1; }
	CHECK_DEF=$(call ci_results,$(1))/3_3_place_gp.def $(CHECK_SUPPLY) > $(call ci_case,$(1))/check_supply.log 2>&1; \
	  status=$$?; $(call show_verdicts,$(call ci_case,$(1))/check_supply.log); \
	  test $$status -eq 1 || { echo "$(1): exit $$status, 1 expected"; exit 1; }
	grep -E '^FAIL $(2):' $(call ci_case,$(1))/check_supply.log > /dev/null
	@echo "$(1): caught by check_supply $(2)"
endef

test-ci-unreached-macros: slice-check-supply
	$(call ci_supply_case,unreached_macros,grid)

test-ci-unconnected-supply: slice-check-supply
	$(call ci_supply_case,unconnected_supply,supply_pins)

# EARLY RUN OF THE TOP
# CI does not place the top. It synthesizes the top on slice views written from the slice's
# placed database, and the early run reads that netlist with the same views in place of those
# of the routed slice. The slice is placed at the flow's own thread count, since its stamps
# hold that count and another one would start it again from synthesis.
CI_SLICE_VIEWS := $(BUILD)/rpm_top/slice
CI_TOP_VIEWS = TOP_SLICE_LEF=$(CI_SLICE_VIEWS)/rpm_slice.lef TOP_SLICE_LIB=$(CI_SLICE_VIEWS)/rpm_slice_slow.lib \
  TOP_THREADS=$(CI_THREADS)

.PHONY: top-ci-views top-ci-synth top-early-ci
top-ci-views:
	$(MAKE) --no-print-directory top-slice-views $(CI_TOP_VIEWS)

top-ci-synth: top-ci-views
	$(MAKE) --no-print-directory top-synth $(CI_TOP_VIEWS)

top-early-ci: top-ci-synth
	signoff run signoff/rpm_top.toml --early $(BUILD)/rpm_top/synth/rpm_top.v --out $(BUILD)/signoff/early_top \
	  -j $(CI_THREADS) -D slice_views=$(CI_SLICE_VIEWS)

# APB CROSSING
.PHONY: ci-crossing
ci-crossing: check-apb-crossing test-apb-crossing
