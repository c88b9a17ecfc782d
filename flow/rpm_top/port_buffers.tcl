# PORT BUFFERS ON THE ROUTED TOP (1.2 GHZ GRADE)
# Every port that switches in some mode has a buffer between its pin and its logic, as the step before the
# tree gave it (flow/rpm_top/ports.tcl) and as the sign-off's electrical check asks. The repairs after the
# tree may remove such a buffer where the path has time to spare: in run g1200-top-04 they left
# apb_paddr[9] on the input of an AO32. Sourced by the ECO on the routed top (ECO_PORT_BUFFERS), this
# gives each such port a buffer again beside its pin, by the same rule; the ECO then legalises the new
# cells and routes their nets.
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [regexp {^(clk|apb_pclk|scan_clk|scan_mode)$} [$bterm getName]] } {
    continue
  }
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if { [llength $cells] == 1 && [string match BUF* [lindex $cells 0]] } {
    continue
  }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
    -buffer_name port_buffer_eco -net_name port_net_eco
  utl::info FLW 746 "Buffered port [$bterm getName] again"
  incr count
}
utl::info FLW 745 "$count ports buffered again"
