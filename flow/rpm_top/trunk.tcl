# CLOCK TRUNK (1.2 GHZ GRADE)
# The base's step before the tree (port registers and buffers) runs first. Then the clk mux's output, which
# the flow has put beside the clock pins, drives a repeated trunk east along the row channel to the centre
# of the array: a buffer beside the mux and one every TOP_TRUNK_STEP_UM or less, the last at the centre,
# which the tree builder takes as the root of the split to the eight slice clock pins and the top's
# registers. The trunk's wires take a rule of twice the width and spacing on M5 to M7, and its cells and nets
# are kept from the tree builder and the repairs. From the centre a balanced split of buffers in the row
# channel reaches the eight slice clock pins. The derivation is in the specification's section on the
# grade (scripts/clock_trunk.py).
source flow/rpm_top/ports.tcl

set block [ord::get_db_block]
set mux [$block findInst u_core_clock_mux.u_clock_and_or]
if { $mux == "NULL" } {
  error "trunk: no clk mux u_core_clock_mux.u_clock_and_or"
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rpm_slice" } {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if { [llength $xs] != 16 } {
  error "trunk: [expr { [llength $xs] / 2 }] slices found, 8 expected"
}
set centre_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
set centre_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr { $mux_x + [[$mux getMaster] getWidth] }]
set span [expr { $centre_x - $mux_x }]
set step [ord::microns_to_dbu $::env(TOP_TRUNK_STEP_UM)]
set segments [expr { int(ceil(double($span) / $step)) }]

# The buffers from the centre back to the mux: each new one drives the one inserted before it.
set cell $::env(TOP_TRUNK_CELL)
set trunk_cells {}
for { set i $segments } { $i >= 0 } { incr i -1 } {
  set x [expr { $mux_x + $i * double($span) / $segments }]
  set y [expr { $mux_y + $i * double($centre_y - $mux_y) / $segments }]
  set root [get_nets -of_objects [get_pins u_core_clock_mux.u_clock_and_or/Y]]
  set buffer [insert_buffer -net $root -buffer_cell $cell -location [list [ord::dbu_to_microns [expr { int($x) }]] \
    [ord::dbu_to_microns [expr { int($y) }]]] -buffer_name clk_trunk -net_name clk_trunk]
  lappend trunk_cells $buffer
}
set trunk_nets [list [get_nets -of_objects [get_pins u_core_clock_mux.u_clock_and_or/Y]]]
foreach buffer [lrange $trunk_cells 1 end] {
  lappend trunk_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

# BALANCED SPLIT TO THE SLICE CLOCK PINS
# At the centre a buffer takes the eight slice clock pins off the tree's net; it drives one buffer in the row
# channel midway over each half of the array, which drives one buffer in the row channel at each column's
# clock pins, which drives the column's two slice pins: the lower slice's 6 um below the channel and the upper
# slice's at its north edge. The tree builder balances the top's registers against this branch.
proc pins_at_x { pins } {
  set found {}
  foreach pin $pins {
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
    lappend found [list [get_full_name $pin] [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }
  lsort -integer -index 1 $found
}
proc split_buffer { pins x y } {
  set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(TOP_TRUNK_CELL) \
    -location [list [ord::dbu_to_microns [expr { int($x) }]] [ord::dbu_to_microns [expr { int($y) }]]] \
    -buffer_name clk_split -net_name clk_split]
  return $buffer
}
set slice_pins [pins_at_x [get_pins u_slice*/clk]]
if { [llength $slice_pins] != 8 } {
  error "trunk: [llength $slice_pins] slice clock pins, 8 expected"
}
set split_y [expr { $centre_y }]
set split [list [split_buffer [lmap pin $slice_pins { lindex $pin 0 }] $centre_x $split_y]]
foreach half {0 1} {
  set pins [lrange $slice_pins [expr { $half * 4 }] [expr { $half * 4 + 3 }]]
  set xs [lmap pin $pins { lindex $pin 1 }]
  lappend split [split_buffer [lmap pin $pins { lindex $pin 0 }] [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }] $split_y]
  foreach column {0 1} {
    set pair [lrange $pins [expr { $column * 2 }] [expr { $column * 2 + 1 }]]
    set x [expr { ([lindex $pair 0 1] + [lindex $pair 1 1]) / 2.0 }]
    lappend split [split_buffer [lmap pin $pair { lindex $pin 0 }] $x $split_y]
  }
}
foreach buffer $split {
  lappend trunk_cells $buffer
  lappend trunk_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

create_ndr -name clk_trunk_2w -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk_2w -net [get_full_name $net]
}
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
utl::info FLW 742 [format "Clock split: %d buffers from the centre to the eight slice clock pins" \
  [expr { [llength $trunk_cells] - $segments - 1 }]]
utl::info FLW 741 [format "Clock trunk: %d %s from %.1f to %.1f um at y %.1f to %.1f um, %d segments of %.1f um" \
  [expr { $segments + 1 }] $cell [ord::dbu_to_microns [expr { int($mux_x) }]] [ord::dbu_to_microns [expr { int($centre_x) }]] \
  [ord::dbu_to_microns $mux_y] [ord::dbu_to_microns [expr { int($centre_y) }]] $segments \
  [ord::dbu_to_microns [expr { int($span / $segments) }]]]

source $::env(TOP_REGIONS_TCL)
detailed_placement
check_placement -verbose
