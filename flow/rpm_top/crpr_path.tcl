# PATHS BETWEEN THE TOP AND THE SLICES
# The worst setup paths at the slow corner from the top's registers into the slices' pins and from the
# slices' clock pins (through the views' clock-to-output arcs) into the top's registers, each with its slack,
# its clock reconvergence pessimism removal (CRPR) and the launch and capture clock arrivals, read after the
# tree on estimated, global-route or extracted wires as the stage reports are.
source flow/rpm_top/load_stage.tcl
source flow/rpm_top/clock_figures.tcl
set count $::env(CRPR_PATHS)
set corner [lindex $corners 0]
set slice_inputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]
# The lockup latches behind the slices' scan outputs borrow by design and are left out.
set top_data {}
foreach pin [all_registers -data_pins] {
  if { ![string match u_scan_lockup* [get_full_name $pin]] } { lappend top_data $pin }
}
foreach {label from to} [list "top to slice" [all_registers -clock_pins] $slice_inputs \
    "slice to top" [get_pins u_slice*/clk] $top_data] {
  puts "$label: the $count worst setup paths at $corner (clock arrivals midway between early and late)"
  puts [format "  %-46s %-52s %7s %6s %7s %7s" startpoint endpoint slack crpr launch capture]
  set shown 0
  foreach path [find_timing_paths -path_delay max -scenes $corner -from $from -to $to \
      -group_path_count 2000 -endpoint_path_count 1] {
    set start [$path startpoint]
    set owner [get_full_name [$start instance]]
    set clock_pin [get_pins -quiet $owner/CLK]
    if { $clock_pin == "" } { set clock_pin [get_pins -quiet $owner/clk] }
    set launch [lindex [clock_arrival $clock_pin $corner] 1]
    set owner [get_full_name [[$path endpoint] instance]]
    set clock_pin [get_pins -quiet $owner/CLK]
    if { $clock_pin == "" } { set clock_pin [get_pins -quiet $owner/clk] }
    set capture [lindex [clock_arrival $clock_pin $corner] 1]
    puts [format "  %-46s %-52s %7.1f %6.1f %7.1f %7.1f" [get_full_name $start] [get_full_name [$path endpoint]] \
      [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path check_crpr]] $launch $capture]
    if { [incr shown] >= $count } { break }
  }
}
