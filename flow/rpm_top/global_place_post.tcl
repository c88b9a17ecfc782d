source flow/rpm_top/scan_stitch.tcl

# CLOCK MUXES
# Both clock muxes move beside the clock pins once the cells are placed, so that scan_clk reaches them
# together. Left where global placement puts it, the clk mux sat at the centre of its loads, 285 um from the
# scan_clk pin, and in shift mode the clk tree started about 270 ps after the apb_pclk tree. Held in the west
# fence during global placement, the mux drew registers with few other nets west along its clock net: the
# core reset register, which drives the whole die, then missed setup by 146 ps.
set block [ord::get_db_block]
set pin [[$block findBTerm scan_clk] getBBox]
set x [expr { [[$block getDieArea] xMin] + [ord::microns_to_dbu 3.5] }]
set west [$block findGroup west]
foreach name {u_core_clock_mux.u_clock_and_or u_core_clock_mux.u_select_inv u_apb_clock_mux.u_clock_and_or
    u_apb_clock_mux.u_select_inv} {
  set inst [$block findInst $name]
  $inst setLocation $x [$pin yMin]
  if { [$inst getGroup] == "NULL" } {
    $west addInst $inst
  }
}
