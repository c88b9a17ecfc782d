# SPEED GRADE TARGETS
# Each target NAME-1200-STEP runs the base's NAME-STEP for the 1.2 GHz grade (GRADE=1200), in the grade's
# own build folders: slice-1200-final, slice-1200-views, top-1200-final and so on.
.PHONY: $(foreach grade,$(GRADES),slice-$(grade)-% top-$(grade)-%)
slice-1200-%:
	$(MAKE) --no-print-directory GRADE=1200 slice-$*

top-1200-%:
	$(MAKE) --no-print-directory GRADE=1200 top-$*

# CHECKS OF THE GRADE
# The project's checks on the grade's layouts, as on the base's: threshold mix of each level, the top's
# floorplan and channels, flat timing across the hierarchy with the ports judged (at the grade's period),
# the four-state reset run, scan shift through every chain of the slice and of the top; and the top's pins
# against the base's committed pin order, which the grade must keep.
GRADE_CHECK_VARS_1200 = CHECKS=$(BUILD)/checks/grade_1200 \
    CHECK_SLICE_DEF=$(BUILD)/rpm_slice_1200/final/rpm_slice.def \
    CHECK_SLICE_NETLIST=$(BUILD)/rpm_slice_1200/final/rpm_slice.v \
    CHECK_SLICE_LEF=$(BUILD)/rpm_slice_1200/views/rpm_slice.lef \
    CHECK_TOP_DEF=$(BUILD)/rpm_top_1200/final/rpm_top.def CHECK_TOP_NETLIST=$(BUILD)/rpm_top_1200/final/rpm_top.v \
    FLAT_SLICE_RUN=$(BUILD)/signoff/rpm_slice_1200 FLAT_TOP_SPEF_SS=$(BUILD)/rpm_top_1200/final/rpm_top.spef

.PHONY: check-1200 check-1200-pin-order test-check-1200-pin-order check-1200-outline test-check-1200-outline \
    check-1200-ir test-check-1200-ir
check-1200: check-1200-pin-order check-1200-outline check-1200-ir
	$(MAKE) --no-print-directory -k GRADE=1200 checks $(GRADE_CHECK_VARS_1200)

# The pin order of a layout against the base's, header lines aside. $(1) DEF, $(2) work folder
define grade_pin_order
	@mkdir -p $(2)
	python3 scripts/pin_order.py $(1) '*' --output $(2)/pin_order.txt
	grep -v '^# generated' $(2)/pin_order.txt > $(2)/pin_order.body
	grep -v '^# generated' handoff/base/pin_order.txt > $(2)/base_pin_order.body
	diff $(2)/base_pin_order.body $(2)/pin_order.body
endef

check-1200-pin-order:
	$(call grade_pin_order,$(BUILD)/rpm_top_1200/final/rpm_top.def,$(BUILD)/checks/grade_1200)
	@echo "check-1200-pin-order: PASS (every pin as in handoff/base/pin_order.txt)"

# The bad input is a test layout whose channel pins stand elsewhere on the south edge.
test-check-1200-pin-order:
	$(call grade_pin_order,tests/cases/wide_channel.def,$(BUILD)/checks/grade_1200_bad) > /dev/null; test $$? -eq 1
	@echo "wide_channel: its pins differ from the base's, caught by the grade's pin order check"

# HAND-OFF OF THE GRADE
# The grade's views in build/handoff/grade_1200 and its slice's in build/handoff/rpm_slice_1200, made in the
# grade's own make; the base's make handoff, handoff-commit, check-handoff-views and check-handoff-sdc run these too.
.PHONY: handoff-1200 handoff-slice-1200 handoff-commit-1200 check-handoff-views-1200 check-handoff-sdc-1200
handoff-1200 handoff-slice-1200 handoff-commit-1200 check-handoff-views-1200 check-handoff-sdc-1200:
	$(MAKE) --no-print-directory GRADE=1200 $(subst -1200,,$@)

# SIGN-OFF OF THE GRADE
# The grade's slice and top, one whole sign-off at a time; make signoff and make release run these with the
# base's five configurations.
.PHONY: signoff-1200 signoff-slice-1200 signoff-top-1200
signoff-1200:
	python3 scripts/run_steps.py signoff-slice-1200 signoff-top-1200

signoff-slice-1200:
	signoff run signoff/rpm_slice_1200.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/rpm_slice_1200

signoff-top-1200:
	signoff run signoff/rpm_top_1200.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_CORES) --out $(BUILD)/signoff/rpm_top_1200

# The slice's and the top's outlines against the base's committed abstracts. $(1) built LEF, $(2) base LEF
define grade_outline
	@( built=`grep -m1 '^ *SIZE ' $(1)`; base=`grep -m1 '^ *SIZE ' $(2)`; \
	  if [ -n "$$base" ] && [ "$$built" = "$$base" ]; then echo "PASS outline of $(1):$$built"; \
	  else echo "FAIL outline of $(1):$${built:- no SIZE}, the base's$${base:- no SIZE}"; exit 1; fi )
endef

check-1200-outline:
	$(call grade_outline,$(BUILD)/rpm_slice_1200/views/rpm_slice.lef,handoff/rpm_slice/rpm_slice.lef)
	$(call grade_outline,$(BUILD)/handoff/grade_1200/rpm_top.lef,handoff/base/rpm_top.lef)

# The bad input is a slice abstract one site narrower than the base's.
test-check-1200-outline:
	$(call grade_outline,tests/cases/narrow_slice.lef,handoff/rpm_slice/rpm_slice.lef); test $$? -eq 1
	@echo "narrow_slice: caught by the grade's outline check"

# CI
# CI builds no grade layout: it reads both grade configurations and runs the grade checks' bad inputs.
.PHONY: ci-grade
ci-grade: test-check-1200-pin-order test-check-1200-outline test-check-1200-ir
	signoff validate signoff/rpm_slice_1200.toml
	signoff validate signoff/rpm_top_1200.toml

# IR drop of the two levels on each rail, from their last sign-off runs, within the 3% that they share.
check-1200-ir:
	python3 scripts/ir_levels.py $(BUILD)/signoff/rpm_slice_1200/report.json $(BUILD)/signoff/rpm_top_1200/report.json

# The bad input: a slice and a top each near its own share, whose VSS drops add to 3.09%.
test-check-1200-ir:
	python3 scripts/ir_levels.py tests/cases/ir_slice_high.json tests/cases/ir_top_high.json; test $$? -eq 1
	@echo "ir_high: caught by ir_levels"

# PORT PATH TRACES OF THE GRADE
# The worst lookup input's setup path at SS and the worst input hold path at FF, as the ECO scripts time
# them, in build/trace/grade_1200 (flow/rpm_top/port_trace.tcl).
ifneq ($(GRADE),)
$(eval $(call port_trace,grade_$(GRADE),eco,constraints/rpm_top_func.sdc,worst-lookup-input $(TRACE_PORTS),worst-input))
endif
.PHONY: trace-ports-1200
trace-ports-1200:
	$(MAKE) --no-print-directory GRADE=1200 trace-ports-grade_1200
