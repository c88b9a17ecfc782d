# Port paths of a routed top revision as the ECO scripts time them: the routed database, wires
# extracted in the session, both corners, the functional constraints read again after extraction.
# For each traced path the reports give the clock edges, the reference register and its arrival, CRPR,
# the external delay, the data arrival, the required time and the slack: port_trace.rpt with the port
# delays as the constraints give them, port_trace_mean.rpt with each set against the specification's
# reference (scripts/port_reference.tcl).
# Inputs (environment): ECO_START_DB, ECO_START_SDC (as load_design takes them), ECO_SDC_FILE (the
# revision's functional constraints), TRACE_OUT (folder), TRACE_SETUP (ports whose worst setup path at
# SS is reported), TRACE_HOLD (ports whose worst hold path at FF is reported; "worst-input" for the
# worst input hold path of the lookup and channel ports).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source flow/rpm_top/modes.tcl
source flow/rpm_top/eco_paths.tcl
define_process_corner -ext_model_index 0 X
file mkdir $::env(TRACE_OUT)
extract_and_read $::env(TRACE_OUT)/trace.spef
use_mode $::env(ECO_SDC_FILE)

source scripts/port_reference.tcl
set trace_max_corner slow
set trace_min_corner fast

# As the constraints give them: against the reference register's clock pin.
set trace_file port_trace.rpt
set trace_reading "against the reference register that at_mean_arrival names (as the ECO scripts repair)"
source flow/rpm_top/trace_report.tcl

# Against the specification's reference: the mean arrival at the corner that judges each check.
port_reference_set [port_reference_budgets] $trace_max_corner $trace_min_corner
set trace_file port_trace_mean.rpt
set trace_reading "against the mean clock arrival of the top's registers (scripts/port_reference.tcl)"
source flow/rpm_top/trace_report.tcl
