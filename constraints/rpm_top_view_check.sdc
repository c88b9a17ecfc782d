# Constraints of the hand-off views' check (flow/rpm_top/view_check.tcl): the same in the session with the
# full netlist and in the session with the top's Liberty view, so that any difference in a port's slack
# comes from the view. Every port path is timed against its own clock, with no budget: a zero port delay.
# The core period as in the functional constraints: the base's 889 ps or the grade's RPM_CLK_PERIOD_PS.
set period [expr {[info exists ::env(RPM_CLK_PERIOD_PS)] ? $::env(RPM_CLK_PERIOD_PS) : 889}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode, as in the views' own constraints.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# The derates of the signed-off constraints. The model carries them in its setup and hold checks, which a
# derate does not touch, and not in its clock-to-output arcs, which the derate here scales as in the netlist.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_load 5 [all_outputs]

set_input_delay 0 -clock clk [get_ports {rst_n lk_req_valid* lk_req_addr* lk_req_id* dc_note_valid dc_note_fill dc_note_addr* dc_inv_credit}]
set_output_delay 0 -clock clk [get_ports {lk_req_ready* lk_rsp_* dc_note_credit dc_inv_valid dc_inv_addr* scan_out*}]
set_input_delay 0 -clock apb_pclk [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay 0 -clock apb_pclk [get_ports {apb_prdata* apb_pready apb_pslverr}]
