# SYNTHESIS
SYNTH_TCL := tools/synth.tcl
SYNTH_CMD = gatesyn $(SYNTH_TCL)

# Prints the synthesis summary lines: cells, registers and the estimated clock.
SYNTH_SUMMARY = grep -E "FLOW-040|PROOF-001"

# PLACE AND ROUTE
export OPENROAD_EXE := $(shell command -v laypnr)

# SIMULATION
SIM_CMD = poppy sim
# Four-state reset run and scan shift of the project's own checks; -nospecify runs the
# kit's cell models without their timing checks.
FOURSTATE_SIM = poppy sim -nospecify --threads 2 --top four_state_reset_tb
SCAN_SIM = poppy sim -nospecify --threads 2 --top scan_shift_tb
CROSSING_SIM = poppy sim -nospecify --threads 2 --top apb_crossing_tb

# TIMING ACROSS THE HIERARCHY
# The flat timing check runs in the layout tool's timer: about three minutes a mode, where the
# open timer took 39.
FLAT_TIMER = laypnr -no_init -no_splash -threads 1 -exit

# EQUIVALENCE
EQ_REF_CMD = gatesyn ref
EQ_CMD = eqcheck

# SLICE EQUIVALENCE
# The CI flow's last netlist (global placement, scan flops and chains) against the RTL,
# with scan_en held at 0 and the scan outputs taken off both sides. eqcheck refuses
# paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below.
SLICE_EQ = $(SLICE)/eqcheck
SLICE_EQ_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: slice-equivalence
slice-equivalence: $(SLICE)/rpm_slice_gp.v $(SLICE_NETLIST)
	rm -rf $(SLICE_EQ)
	mkdir -p $(SLICE_EQ)/in
	$(EQ_REF_CMD) --top rpm_slice $(addprefix --lib ,$(SLICE_EQ_LIBS)) --remove-port scan_out \
	  --findings $(SLICE_EQ)/in/ref.findings -o $(SLICE_EQ)/in/ref.v $(SLICE_RTL) > $(SLICE_EQ)/ref.log 2>&1
	cp $(SLICE)/rpm_slice_gp.v $(SLICE_EQ)/in/net.v
	cp -r $(SLICE)/synth/stages $(SLICE_EQ)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rpm_slice'"; \
	  echo "verilog_design2_top: 'rpm_slice'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLICE_EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(SLICE_EQ)/job.yaml
	cd $$(realpath $(SLICE_EQ)) && $(EQ_CMD) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# TOOL CHECK
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
