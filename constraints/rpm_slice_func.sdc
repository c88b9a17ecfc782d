# CLOCK
# The core period in ps: the base's 889, or a speed grade's own period, which its make targets and its sign-off
# configuration pass as RPM_CLK_PERIOD_PS. Every port budget below is a share of it.
set period [expr {[info exists ::env(RPM_CLK_PERIOD_PS)] ? $::env(RPM_CLK_PERIOD_PS) : 889}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one Liberty view for every corner, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# MODE
# Functional mode keeps the scan enable low, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set share 0.50

set requests [get_ports {req_valid req_set[*] req_tag[*] req_line[*] req_port[*] req_id[*] rsp_credit}]
set updates [get_ports {upd_valid upd_fill upd_set[*] upd_tag[*] upd_line[*] inv_credit inv_ack}]
set controls [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -max [expr {$share * $period}] $requests
set_input_delay {*}$outside -min 0 $requests
set_input_delay {*}$outside -max [expr {$share * $period}] $updates
set_input_delay {*}$outside -min 0 $updates
set_input_delay {*}$outside -max [expr {$share * $period}] $controls
set_input_delay {*}$outside -min 0 $controls

set responses [get_ports {req_credit rsp_valid rsp_port[*] rsp_id[*] rsp_present}]
set invalidations [get_ports {upd_credit inv_valid inv_set[*] inv_tag[*] inv_line[*] init_done}]
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [expr {$share * $period}] $responses
set_output_delay {*}$outside -min 0 $responses
set_output_delay {*}$outside -max [expr {$share * $period}] $invalidations
set_output_delay {*}$outside -min 0 $invalidations
set_output_delay {*}$outside -max [expr {$share * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
