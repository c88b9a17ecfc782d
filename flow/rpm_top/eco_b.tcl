source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source flow/rpm_top/modes.tcl
source flow/rpm_top/eco_paths.tcl
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# PINS
# The channel's pins go to the east edge below the lower row of slices, where the top can still route
# its horizontal layer to the edge: outputs from the south, then inputs, each bus with its bits in
# ascending order.
set channel_outputs {dc_note_credit dc_inv_valid}
set channel_inputs {dc_inv_credit dc_note_valid dc_note_fill}
for { set bit 0 } { $bit < 46 } { incr bit } {
  lappend channel_outputs "dc_inv_addr\[$bit\]"
  lappend channel_inputs "dc_note_addr\[$bit\]"
}
set die [$block getDieArea]
set edge [ord::dbu_to_microns [$die xMax]]
set y $::env(ECO_PIN_FIRST_Y)
foreach name [concat $channel_outputs $channel_inputs] {
  place_pin -pin_name $name -layer $::env(ECO_PIN_LAYER) -location [list $edge $y] \
    -pin_size [list $::env(ECO_PIN_LENGTH) $::env(ECO_PIN_WIDTH)] -force_to_die_boundary
  set y [expr { $y + $::env(ECO_PIN_STEP) }]
}
set lowest_slice [lindex [lsort -integer [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] == "rpm_slice" ? [[$inst getBBox] yMin] : [$die yMax] } }]] 0]
if { [expr { $y - $::env(ECO_PIN_STEP) }] >= [ord::dbu_to_microns $lowest_slice] } {
  utl::error FLW 760 [format "the pins reach y %.2f um, over the lowest slice at %.2f um" $y \
    [ord::dbu_to_microns $lowest_slice]]
}

# REPEATERS
# Each pin's net now runs from the east edge to the port cell that stood by the old pin, about 160 um.
# Repeaters split it into segments of at most ECO_REPEATER_SPACING, along the path that goes west at
# the pin's height and then north or south to the port cell. They stand inside the DRAM-cache fence.
proc manhattan_point { from to distance } {
  lassign $from x0 y0
  lassign $to x1 y1
  set run [expr { abs($x1 - $x0) }]
  if { $distance <= $run } {
    return [list [expr { $x0 + ($x1 > $x0 ? $distance : -$distance) }] $y0]
  }
  set rest [expr { $distance - $run }]
  return [list $x1 [expr { $y0 + ($y1 > $y0 ? $rest : -$rest) }]]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# The buffer takes a unique suffix, so it is found as the new driver of the far segment.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 765 "[$net getName] has no driving cell"
}

set fence_box [lindex [[$block findRegion dram_cache] getBoundaries] 0]
set fence_bottom [expr { [ord::dbu_to_microns [$fence_box yMin]] + 1.0 }]
set fence_top [expr { [ord::dbu_to_microns [$fence_box yMax]] - 1.0 }]
set fence_right [expr { [ord::dbu_to_microns [$fence_box xMax]] - 2.0 }]
set added {}
set pin_nets {}
global_route -start_incremental
foreach name [concat $channel_outputs $channel_inputs] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  lappend pin_nets [$net getName]
  set pin_box [$bterm getBBox]
  set pin [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
  set port_iterm ""
  foreach iterm [$net getITerms] {
    set port_iterm $iterm
  }
  if { [llength [$net getITerms]] != 1 } {
    utl::error FLW 761 "$name: [llength [$net getITerms]] cells on its net, one port cell expected"
  }
  set cell [inst_centre [$port_iterm getInst]]
  set distance [expr { abs([lindex $cell 0] - [lindex $pin 0]) + abs([lindex $cell 1] - [lindex $pin 1]) }]
  set count [expr { int(ceil($distance / $::env(ECO_REPEATER_SPACING))) - 1 }]
  set input [expr { [$bterm getIoType] == "INPUT" }]
  for { set index 1 } { $index <= $count } { incr index } {
    # Inputs are split from the pin inwards, outputs from the port cell outwards.
    if { $input } {
      set at [manhattan_point $pin $cell [expr { $distance * $index / ($count + 1.0) }]]
      set segment [$port_iterm getNet]
    } else {
      set at [manhattan_point $cell $pin [expr { $distance * $index / ($count + 1.0) }]]
      set segment [$bterm getNet]
    }
    lassign $at x y
    set x [expr { min($x, $fence_right) }]
    set y [expr { min(max($y, $fence_bottom), $fence_top) }]
    set base [string map {[ _ ] {}} $name]
    set repeater eco_b_rep_${base}_$index
    insert_buffer -net [$segment getName] -buffer_cell $::env(ECO_REPEATER_CELL) -location [list $x $y] \
      -buffer_name $repeater -net_name eco_b_net_${base}_$index
    lappend added [driver_of [expr { $input ? [$port_iterm getNet] : [$bterm getNet] }]]
  }
}
utl::info FLW 762 "[llength $added] repeaters on [llength $pin_nets] channel nets"

# PLACEMENT AND ROUTING
remove_fillers
legalise_cells $added
route_again [concat $pin_nets [signal_nets_of $added]]
extract_and_read $::env(ECO_RESULTS)/6_final_repeated.spef

# PATH REPAIR
# With the repeaters routed and extracted, each channel endpoint under its target is repaired with the
# edits of ECO A. The longer wires leave the input paths about 120 ps of hold at FF, so their hold
# buffers are no longer needed, and taking one out gains more setup than any swap: removals go first.
set channel_in_ports [get_ports $channel_inputs]
set channel_out_ports [get_ports $channel_outputs]
measure_shift_offsets $channel_in_ports $channel_out_ports $::env(ECO_SDC_FILE)
set setup [port_slacks $channel_in_ports $channel_out_ports slow max]
set hold [port_slacks $channel_in_ports $channel_out_ports fast min]
utl::info FLW 763 [format "channel after the repeaters: setup %.1f ps, hold %.1f ps (functional, FF)" \
  [worst_slack_of $setup] [worst_slack_of $hold]]
global_route -start_incremental
repair_port_paths $setup $::env(ECO_SETUP_TARGET) $::env(ECO_HOLD_TARGET) {remove swap resize}
legalise_cells [dict keys $eco_resized]
route_again [concat $eco_rerouted [signal_nets_of [dict keys $eco_resized]]]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECK
extract_and_read $::env(ECO_RESULTS)/6_final_after.spef
set setup [port_slacks $channel_in_ports $channel_out_ports slow max]
set hold [port_slacks $channel_in_ports $channel_out_ports fast min]
utl::info FLW 764 [format "channel after the ECO: setup %.1f ps, hold %.1f ps (functional, FF)" \
  [worst_slack_of $setup] [worst_slack_of $hold]]
utl::info FLW 766 [format "channel after the ECO against the mean clock arrival: setup %.1f ps (SS), hold %.1f ps (FF)" \
  {*}[reference_port_slacks $channel_in_ports $channel_out_ports $::env(ECO_SDC_FILE)]]
report_modes $::env(ECO_SDC_FILE)
set record [record_edits $::env(ECO_RESULTS)/eco_b_edits.txt]
foreach name $added {
  puts $record "added $name [get_property [get_cells $name] ref_name]"
}
close $record
write_db $::env(ECO_RESULTS)/6_1_fill.odb
