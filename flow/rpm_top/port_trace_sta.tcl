# Port paths of a routed top revision in the timer that the sign-off runs, on its files: one corner, the
# layout database and parasitics that its timing step read, the functional constraints read after the
# parasitics with the tree marked built, clocks propagated and on-chip variation on, as its help gives
# the step. The slacks in the report are compared with those the sign-off wrote for the same paths.
# With TRACE_READING=mean the constraints are read before the tree is marked built, so that their port
# delays name no reference register (the constraints' helper would refuse to replace one), and each is
# then set against the mean clock arrival of the top's registers (scripts/port_reference.tcl): the
# specification's reference in the same timer.
# Inputs (environment): TRACE_LIBS, TRACE_DB, TRACE_SPEF, TRACE_SDC, TRACE_OUT, TRACE_SETUP, TRACE_HOLD,
# TRACE_READING (signoff or mean).
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_db $::env(TRACE_DB)
read_spef $::env(TRACE_SPEF)
set mean [expr { $::env(TRACE_READING) eq "mean" }]
set ::clock_tree_built [expr { !$mean }]
read_sdc $::env(TRACE_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
source scripts/port_reference.tcl
# The session's one corner, by name.
set trace_max_corner [lindex [sta::scenes] 0]
if { [info commands $trace_max_corner] ne "" } {
  set trace_max_corner [$trace_max_corner name]
}
set trace_min_corner $trace_max_corner
file mkdir $::env(TRACE_OUT)
if { $mean } {
  port_reference_set [port_reference_budgets 1] $trace_max_corner $trace_min_corner
  set trace_file port_trace_mean.rpt
  set trace_reading "against the mean clock arrival of the top's registers (scripts/port_reference.tcl)"
} else {
  set trace_file port_trace.rpt
  set trace_reading "as the sign-off reads the constraints: against the reference register that at_mean_arrival names"
}
source flow/rpm_top/trace_report.tcl
