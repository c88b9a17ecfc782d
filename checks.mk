# PROJECT CHECKS
# Targets that the sign-off run does not judge: threshold mix, the top's floorplan, flat timing
# across the hierarchy, a four-state reset run and a scan shift through every chain. Each reads
# the files as they stand and never starts the flow, so a missing file fails the check.
CHECKS := $(BUILD)/checks
CHECK_SLICE_DEF ?= $(BUILD)/rpm_slice/final/rpm_slice.def
CHECK_SLICE_NETLIST ?= $(BUILD)/rpm_slice/final/rpm_slice.v
CHECK_SLICE_LEF ?= $(BUILD)/rpm_slice/views/rpm_slice.lef
CHECK_TOP_DEF ?= $(BUILD)/rpm_top/final/rpm_top.def
CHECK_TOP_NETLIST ?= $(BUILD)/rpm_top/final/rpm_top.v
CHECK_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
CHECK_TIME_LIMIT := 2400

.PHONY: checks test-checks
checks: check-vt check-top-floorplan check-flat-timing check-four-state check-apb-crossing check-scan-shift check-scan-shift-top
test-checks: test-view-compare test-check-vt test-check-top-floorplan test-check-top-floorplan-east test-check-eco-b-pin-order test-check-eco-ab-pin-order test-flat-timing test-flat-timing-ports \
  test-four-state test-apb-crossing test-scan-shift test-scan-shift-top test-handoff-sdc

# THRESHOLD MIX
.PHONY: check-vt check-vt-slice check-vt-top test-check-vt
check-vt: check-vt-slice check-vt-top

check-vt-slice:
	python3 scripts/check_vt_share.py $(CHECK_SLICE_DEF)

check-vt-top:
	python3 scripts/check_vt_share.py $(CHECK_TOP_DEF)

test-check-vt:
	@mkdir -p $(CHECKS)/tests
	python3 scripts/check_vt_share.py tests/cases/slvt_heavy.def > $(CHECKS)/tests/slvt_heavy.out; test $$? -eq 1
	grep FAIL $(CHECKS)/tests/slvt_heavy.out | diff - tests/cases/slvt_heavy.expected
	@echo "slvt_heavy: caught by check_vt_share"

# TOP FLOORPLAN
# The slice outline is the abstract that the top was placed with.
.PHONY: check-top-floorplan test-check-top-floorplan test-check-top-floorplan-east
CHECK_CHANNEL_EDGE ?= south
check-top-floorplan:
	python3 scripts/check_top_floorplan.py --channel-edge $(CHECK_CHANNEL_EDGE) $(CHECK_TOP_DEF) $(CHECK_SLICE_LEF)

test-check-top-floorplan:
	@mkdir -p $(CHECKS)/tests
	python3 scripts/check_top_floorplan.py tests/cases/wide_channel.def $(CHECK_SLICE_LEF) \
	  > $(CHECKS)/tests/wide_channel.out; test $$? -eq 1
	grep FAIL $(CHECKS)/tests/wide_channel.out | diff - tests/cases/wide_channel.expected
	@echo "wide_channel: caught by check_top_floorplan"

# With the channel pins on the east edge (ECO B), the south-edge case must fail as well as a
# broken order along the east edge.
test-check-top-floorplan-east:
	@mkdir -p $(CHECKS)/tests
	python3 scripts/check_top_floorplan.py --channel-edge east tests/cases/wide_channel.def $(CHECK_SLICE_LEF) \
	  > $(CHECKS)/tests/wide_channel_east.out; test $$? -eq 1
	grep FAIL $(CHECKS)/tests/wide_channel_east.out | diff - tests/cases/wide_channel_east.expected
	@echo "wide_channel_east: caught by check_top_floorplan --channel-edge east"
	python3 scripts/check_top_floorplan.py --channel-edge east tests/cases/east_order.def $(CHECK_SLICE_LEF) \
	  > $(CHECKS)/tests/east_order.out; test $$? -eq 1
	grep FAIL $(CHECKS)/tests/east_order.out | diff - tests/cases/east_order.expected
	@echo "east_order: caught by check_top_floorplan --channel-edge east"

# FLAT TIMING
# The top's netlist with every slice's netlist linked in place, each level with its own SPEF,
# the slice's once for each instance. The slice's netlist and parasitics come from its last
# whole sign-off run (FLAT_SLICE_RUN), the top's from the flow until the top has a run of its
# own. ASAP7 has one extraction set, so one SPEF serves both corners.
FLAT_SLICE_RUN ?= $(BUILD)/signoff/rpm_slice
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_RUN)/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_RUN)/parasitics/FF.spef
FLAT_TOP_SPEF_SS ?= $(BUILD)/rpm_top/final/rpm_top.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF_SS)
FLAT_MODES := func shift
FLAT_SDC_func ?= constraints/rpm_top_func.sdc
FLAT_SDC_shift ?= constraints/rpm_top_shift.sdc
FLAT_STITCH_SPEF_SS = $(CHECKS)/stitch/SS.spef
FLAT_STITCH_SPEF_FF = $(CHECKS)/stitch/FF.spef
flat_libs = $(call top_cells_at,$(1)) $(TOP_SRAM_LIBS)
FLAT_ENV = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
  FLAT_SLICE_SPEF_SS=$(FLAT_SLICE_SPEF_SS) FLAT_SLICE_SPEF_FF=$(FLAT_SLICE_SPEF_FF) \
  FLAT_STITCH_SPEF_SS=$(FLAT_STITCH_SPEF_SS) FLAT_STITCH_SPEF_FF=$(FLAT_STITCH_SPEF_FF) \
  FLAT_LIBS_SS="$(call flat_libs,SS)" FLAT_LIBS_FF="$(call flat_libs,FF)" \
  FLAT_TRACE_SETUP="$(FLAT_TRACE_SETUP)" FLAT_TRACE_HOLD="$(FLAT_TRACE_HOLD)"
# Ports whose worst paths the flat report writes out in full at each corner (the traced paths).
FLAT_TRACE_SETUP ?=
FLAT_TRACE_HOLD ?=
# A mode takes about three minutes with every wire annotated.
FLAT_TIME_LIMIT := 1200
FLAT_STA = timeout $(FLAT_TIME_LIMIT) $(FLAT_TIMER) scripts/flat_timing.tcl

# $(1) run name, $(2) mode, $(3) SDC
define flat_run
	@mkdir -p $(CHECKS)/$(1)
	( env $(FLAT_ENV) FLAT_MODE=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(CHECKS)/$(1)/paths.rpt $(FLAT_STA) \
	  > $(CHECKS)/$(1)/sta.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|note|flat_timing)' $(CHECKS)/$(1)/sta.log || tail -20 $(CHECKS)/$(1)/sta.log; exit $$status )
endef

.PHONY: check-flat-timing $(addprefix check-flat-,$(FLAT_MODES)) test-flat-timing
check-flat-timing: $(addprefix check-flat-,$(FLAT_MODES))

# Nets across the slice ports, each joined into one network from both extractions.
$(CHECKS)/stitch/%.spef: $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF) $(FLAT_SLICE_SPEF_SS) $(FLAT_SLICE_SPEF_FF) \
    scripts/spef_stitch.py
	@mkdir -p $(@D)
	python3 scripts/spef_stitch.py $(FLAT_TOP_SPEF_$*) $(FLAT_SLICE_SPEF_$*) --output $@

$(addprefix check-flat-,$(FLAT_MODES)) test-flat-timing: $(FLAT_STITCH_SPEF_SS) $(FLAT_STITCH_SPEF_FF)
$(addprefix check-flat-,$(FLAT_MODES)): check-flat-%:
	$(call flat_run,flat_$*,$*,$(FLAT_SDC_$*))

# The bad input asks for a core clock far faster than the design can meet.
test-flat-timing:
	$(call flat_run,flat_tight,func,tests/cases/tight_clock.sdc); test $$? -eq 1
	grep -q '^FAIL setup_func_SS' $(CHECKS)/flat_tight/sta.log
	@echo "tight_clock: caught by flat_timing"

# The bad input for the port budgets: ECO B's constraints with the channel's budget 50 ps tighter, on ECO B's
# layout, where the channel's outputs keep about 23 ps against the mean clock arrival. Only the port item
# may fail.
.PHONY: test-flat-timing-ports flat-tight-budget
test-flat-timing-ports:
	$(MAKE) --no-print-directory flat-tight-budget CHECKS=$(BUILD)/checks/eco_b \
	    CHECK_TOP_NETLIST=$(ECO_B_FINAL)/rpm_top.v FLAT_TOP_SPEF_SS=$(ECO_B_FINAL)/rpm_top.spef

flat-tight-budget: $(FLAT_STITCH_SPEF_SS) $(FLAT_STITCH_SPEF_FF)
	@mkdir -p $(CHECKS)/tests
	sed -e 's/-max \[rpm_budget 0.50 \$$period\] \$$channel_/-max [expr {[rpm_budget 0.50 $$period] + 50}] $$channel_/' \
	    $(ECO_B_SDC) > $(CHECKS)/tests/tight_channel.sdc
	test `grep -c -- '-max \[expr {\[rpm_budget 0.50 \$$period\] + 50}\] \$$channel_' $(CHECKS)/tests/tight_channel.sdc` -eq 2
	$(call flat_run,flat_tight_channel,func,$(CHECKS)/tests/tight_channel.sdc); test $$? -eq 1
	grep -q '^FAIL ports_setup_func_SS' $(CHECKS)/flat_tight_channel/sta.log
	grep -q '^PASS setup_func_SS' $(CHECKS)/flat_tight_channel/sta.log
	@echo "tight_channel: caught by flat_timing (ports_setup_func_SS)"

# APB CROSSING
# The APB front end and the core registers with their reset synchronisers, accesses across a core
# reset at each clock edge from the request to the end of the access. The snapshot must hold from the
# acknowledge until the request falls, and no request may be acknowledged twice.
CROSSING_RTL = rtl/rpm_sync.sv rtl/rpm_top_reset.sv rtl/rpm_top_apb.sv

# $(1) run name, $(2) the core registers' RTL
define crossing_run
	@mkdir -p $(CHECKS)/$(1)
	( timeout $(CHECK_TIME_LIMIT) $(CROSSING_SIM) $(CROSSING_RTL) $(2) tests/apb_crossing_tb.sv > $(CHECKS)/$(1)/sim.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|apb_crossing)' $(CHECKS)/$(1)/sim.log || tail -20 $(CHECKS)/$(1)/sim.log; \
	  grep -q '^apb_crossing: PASS' $(CHECKS)/$(1)/sim.log && exit $$status; exit 1 )
endef

.PHONY: check-apb-crossing test-apb-crossing
check-apb-crossing:
	$(call crossing_run,apb_crossing,rtl/rpm_top_regs.sv)

# The bad input is a patch under which the core reset clears the acknowledge while the request is
# still seen and a snapshot is taken during the reset.
test-apb-crossing:
	rm -rf $(CHECKS)/apb_crossing_bad
	mkdir -p $(CHECKS)/apb_crossing_bad/rtl
	cp rtl/rpm_top_regs.sv $(CHECKS)/apb_crossing_bad/rtl/
	patch -s -d $(CHECKS)/apb_crossing_bad -p0 < tests/cases/ack_cleared_by_reset.patch
	$(call crossing_run,apb_crossing_bad,$(CHECKS)/apb_crossing_bad/rtl/rpm_top_regs.sv); test $$? -eq 1
	grep -q '^FAIL snapshot' $(CHECKS)/apb_crossing_bad/sim.log
	grep -q '^FAIL acknowledge' $(CHECKS)/apb_crossing_bad/sim.log
	@echo "ack_cleared_by_reset: caught by the APB crossing run"

# FOUR-STATE RESET RUN
# The design's own RTL from an unknown start, in the simulator's four-state mode.
FOURSTATE_RTL = $(wildcard rtl/*.sv)
FOURSTATE_FILES = $(CHECKS)/cells.v $(CHECK_MACRO_MODELS) tests/four_state_reset_tb.sv

$(CHECKS)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(CHECK_CELL_MODELS) $@

# $(1) run name, $(2) RTL files
define four_state_run
	@mkdir -p $(CHECKS)/$(1)
	( timeout $(CHECK_TIME_LIMIT) $(FOURSTATE_SIM) $(2) $(FOURSTATE_FILES) > $(CHECKS)/$(1)/sim.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|four_state)' $(CHECKS)/$(1)/sim.log || tail -20 $(CHECKS)/$(1)/sim.log; \
	  grep -q '^four_state: PASS' $(CHECKS)/$(1)/sim.log && exit $$status; exit 1 )
endef

.PHONY: check-four-state test-four-state
check-four-state: $(CHECKS)/cells.v
	$(call four_state_run,four_state,$(FOURSTATE_RTL))

# The bad input is a patch that takes the reset off lk_req_ready's register, planted in a copy of the RTL.
test-four-state: $(CHECKS)/cells.v
	rm -rf $(CHECKS)/four_state_bad
	mkdir -p $(CHECKS)/four_state_bad/rtl
	cp $(FOURSTATE_RTL) $(CHECKS)/four_state_bad/rtl/
	patch -s -d $(CHECKS)/four_state_bad -p0 < tests/cases/ready_without_reset.patch
	$(call four_state_run,four_state_bad,$(addprefix $(CHECKS)/four_state_bad/,$(FOURSTATE_RTL))); test $$? -eq 1
	grep -q '^FAIL lk_req_ready' $(CHECKS)/four_state_bad/sim.log
	@echo "ready_without_reset: caught by the four-state run"

# SCAN SHIFT
# The final netlists in shift mode, with the platform's cell models and our macro models. The
# expected chains are traced from the netlist, and every flop must be on one of them.
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(CHECK_CELL_MODELS) --macros $(CHECK_MACRO_MODELS) \
  --simulator "timeout $(CHECK_TIME_LIMIT) $(SCAN_SIM)"
SCAN_SHIFT_SLICE = $(SCAN_SHIFT) --testbench tests/scan_shift_tb.sv --balanced

# The slice's netlist serves all eight instances. The APB clock tree runs 1 ns late, so that
# chain 0 only keeps its length if its lockup latch holds the last core bit.
SCAN_SHIFT_TOP = $(SCAN_SHIFT) --testbench tests/scan_shift_top_tb.sv --top rpm_top \
  --link $(CHECK_SLICE_NETLIST) --late-clock u_apb_clock_mux.u_clock_and_or

.PHONY: check-scan-shift test-scan-shift check-scan-shift-top test-scan-shift-top
check-scan-shift:
	$(SCAN_SHIFT_SLICE) --netlist $(CHECK_SLICE_NETLIST) --work $(CHECKS)/scan_shift

# The bad input moves one flop's scan input, in a copy of the same netlist.
test-scan-shift:
	@mkdir -p $(CHECKS)/tests
	$(SCAN_SHIFT_SLICE) --netlist $(CHECK_SLICE_NETLIST) --work $(CHECKS)/scan_shift_bad \
	  --rewire tests/cases/broken_chain.txt > $(CHECKS)/tests/broken_chain.out; status=$$?; \
	  cat $(CHECKS)/tests/broken_chain.out; test $$status -eq 1
	grep -q '^FAIL lengths' $(CHECKS)/tests/broken_chain.out
	@echo "broken_chain: caught by scan_shift"

check-scan-shift-top:
	$(SCAN_SHIFT_TOP) --netlist $(CHECK_TOP_NETLIST) --work $(CHECKS)/scan_shift_top

# One bad input cuts a top chain at a top flop, the other holds the lockup latch open.
test-scan-shift-top:
	@mkdir -p $(CHECKS)/tests
	$(SCAN_SHIFT_TOP) --netlist $(CHECK_TOP_NETLIST) --work $(CHECKS)/scan_shift_top_broken \
	  --rewire tests/cases/broken_top_chain.txt > $(CHECKS)/tests/broken_top_chain.out; status=$$?; \
	  cat $(CHECKS)/tests/broken_top_chain.out; test $$status -eq 1
	grep -q '^FAIL trace' $(CHECKS)/tests/broken_top_chain.out
	grep -q '^FAIL lengths' $(CHECKS)/tests/broken_top_chain.out
	@echo "broken_top_chain: caught by scan_shift"
	$(SCAN_SHIFT_TOP) --netlist $(CHECK_TOP_NETLIST) --work $(CHECKS)/scan_shift_top_open \
	  --rewire tests/cases/open_lockup.txt > $(CHECKS)/tests/open_lockup.out; status=$$?; \
	  cat $(CHECKS)/tests/open_lockup.out; test $$status -eq 1
	grep -q '^PASS trace' $(CHECKS)/tests/open_lockup.out
	grep -q '^FAIL chain_0' $(CHECKS)/tests/open_lockup.out
	@echo "open_lockup: caught by scan_shift"
