source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source flow/rpm_top/modes.tcl
source flow/rpm_top/eco_paths.tcl

# PARASITICS
# The routed wires of the signed-off top. A threshold swap keeps the cell's footprint and wires. The
# few nets of removed or resized buffers keep their old wires until they are routed again, and the
# whole top is timed once more on wires extracted after routing.
define_process_corner -ext_model_index 0 X
extract_and_read $::env(ECO_RESULTS)/6_final_before.spef

# LOOKUP PATHS
set lookup_inputs [get_ports {lk_req_valid* lk_req_addr* lk_req_id*}]
set lookup_outputs [get_ports {lk_req_ready* lk_rsp_valid* lk_rsp_id* lk_rsp_present*}]
measure_shift_offsets $lookup_inputs $lookup_outputs $::env(ECO_SDC_FILE)
set setup [port_slacks $lookup_inputs $lookup_outputs slow max]
utl::info FLW 754 [format "lookup ports before the ECO: setup %.1f ps, hold %.1f ps (functional, FF)" \
  [worst_slack_of $setup] [worst_slack_of [port_slacks $lookup_inputs $lookup_outputs fast min]]]

# REPAIR
global_route -start_incremental
repair_port_paths $setup $::env(ECO_SETUP_TARGET) $::env(ECO_HOLD_TARGET)

# PLACEMENT AND ROUTING
# Swapped cells keep their footprint and wires. A buffer that changed size is legalised where it
# stands, and each net that lost a buffer, or has a pin on a resized buffer, is routed again.
remove_fillers
legalise_cells [dict keys $eco_resized]
route_again [concat $eco_rerouted [signal_nets_of [dict keys $eco_resized]]]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECK
extract_and_read $::env(ECO_RESULTS)/6_final_after.spef
utl::info FLW 755 [format "lookup ports after the ECO: setup %.1f ps, hold %.1f ps (functional, FF)" \
  [worst_slack_of [port_slacks $lookup_inputs $lookup_outputs slow max]] \
  [worst_slack_of [port_slacks $lookup_inputs $lookup_outputs fast min]]]
utl::info FLW 756 [format "lookup ports after the ECO against the mean clock arrival: setup %.1f ps (SS), hold %.1f ps (FF)" \
  {*}[reference_port_slacks $lookup_inputs $lookup_outputs $::env(ECO_SDC_FILE)]]
report_modes $::env(ECO_SDC_FILE)
close [record_edits $::env(ECO_RESULTS)/eco_a_edits.txt]
write_db $::env(ECO_RESULTS)/6_1_fill.odb
