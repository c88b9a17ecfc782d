# CLOCK PATHS TO THE SLICE PINS
# For each slice clock pin, the cells from the clk pin to it, with each cell's place, the wire from the
# cell before, and the rising edge's arrival midway between early and late at each corner, read after the
# tree on estimated, global-route or extracted wires as the stage reports are. The stages of the trunk and
# the split are read from here.
source flow/rpm_top/load_stage.tcl
source flow/rpm_top/clock_figures.tcl

proc driver_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" } { return "" }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] { return $other }
  foreach port [get_ports -quiet -of_objects $net] { return $port }
  return ""
}

proc place_of { object } {
  set block [ord::get_db_block]
  set name [get_full_name $object]
  if { [get_ports -quiet $name] != "" } {
    set box [[$block findBTerm $name] getBBox]
  } else {
    set box [[$block findInst [get_full_name [$object instance]]] getBBox]
  }
  list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

foreach sink [get_pins u_slice*/clk] {
  set chain [list $sink]
  set pin $sink
  while { 1 } {
    set driver [driver_of $pin]
    if { $driver == "" } { break }
    lappend chain $driver
    if { [get_ports -quiet [get_full_name $driver]] != "" } { break }
    set inputs [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
    set next ""
    foreach input $inputs {
      if { [lindex [clock_arrival $input [lindex $corners 0]] 0] == "clk" } { set next $input; break }
    }
    if { $next == "" } { break }
    lappend chain $next
    set pin $next
  }
  puts "clock path to [get_full_name $sink]"
  set last ""
  foreach pin [lreverse $chain] {
    set at [place_of $pin]
    set cell [expr { [get_ports -quiet [get_full_name $pin]] != "" ? "port" : [get_property [$pin instance] ref_name] }]
    set wire [expr { $last == "" ? 0.0 : abs([lindex $at 0] - [lindex $last 0]) + abs([lindex $at 1] - [lindex $last 1]) }]
    set line [format "  %-44s %-22s %7.1f %7.1f  %6.1f um" [get_full_name $pin] $cell {*}$at $wire]
    foreach corner $corners {
      set arrival [clock_arrival $pin $corner]
      append line [format "  %s %6.1f" $corner [expr { $arrival == "" ? -1 : [lindex $arrival 1] }]]
    }
    puts $line
    set last $at
  }
}
