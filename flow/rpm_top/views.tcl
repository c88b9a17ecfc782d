# Hand-off views of one routed top revision at one corner: its SPEF, its Liberty timing model and, in the
# typical session, its LEF abstract. One corner is loaded a session, since with several loaded the fast
# model would get the slow clock-to-output and hide hold misses in the chip.
# Inputs (environment): VIEW_DB, VIEW_LIBS (the corner's cells and the slice's view of that corner),
# VIEW_SDC (the functional constraints without set_driving_cell), VIEW_CORNER, VIEW_DIR, RCX_RULES and,
# for the abstract, VIEW_LEF. Beside the view, rpm_top_CORNER.reference names the instant from which the
# port budgets count at the corner.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)

# PARASITICS
# The platform has one set of extraction rules, so each corner's file holds the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/rpm_top_$corner.spef

# CONSTRAINTS
# The port budgets count from the tree's mean arrival, so the file is read once the tree is taken as
# built. Without a driving cell, the clock port's driver is not counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $dir/rpm_top_$corner.spef

# BUDGET REFERENCE
# The instant from which every port budget counts at this corner: each clock's pin plus the mean insertion
# delay of the top's registers (Vela-RPM specification, Clocks and modes, Port budget reference), for the
# view's first line.
source scripts/port_reference.tcl
set handle [open $dir/rpm_top_$corner.reference w]
puts $handle [join [lmap clock {clk apb_pclk} {
  format "%s pin + %.1f ps" $clock [lindex [port_reference_mean $clock $corner] 0] }] ", "]
close $handle

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rpm_top_$corner -cell_name rpm_top $dir/rpm_top_$corner.lib

# ABSTRACT
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
