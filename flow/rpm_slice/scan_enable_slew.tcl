# SCAN-ENABLE SLEW (1.2 GHZ GRADE)
# The functional constraints hold scan_en at 0, which leaves the scan-enable nets untimed: no repair sees
# their slew, and the power recovery may shrink their drivers. The first two grade slices left 18 SE pins at
# 0.345 and 0.363 ns on extracted wires, over the slow library's 0.32 ns, behind an INVx1 that the global
# placement's buffering had made. Here, on the global routes, the case analysis on scan_en is lifted, the
# design is repaired for slew, capacitance and fanout with the flow's margins, the cells are legalised and
# the changed nets routed again, and the case analysis is set back.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
check_placement -verbose
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
