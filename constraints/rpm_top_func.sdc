# CLOCKS
# The core period in ps: the base's 889, or a speed grade's own period, which its make targets and its sign-off
# configuration pass as RPM_CLK_PERIOD_PS. Every port budget below is a share of its clock's period, rounded to
# 0.1 ps, and the bounds of the reset and the APB crossings are one period.
set period [expr {[info exists ::env(RPM_CLK_PERIOD_PS)] ? $::env(RPM_CLK_PERIOD_PS) : 889}]
set apb_period 10000
proc rpm_budget {share period} { expr {round($share * $period * 10) / 10.0} }
create_clock -name clk -period $period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# In functional mode the clock muxes pass clk and apb_pclk, and scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_mode]
# The slices' clock-gate test enable is held off outside test.
set_case_analysis 0 [get_ports scan_en]
# With scan_en at 0 no chain selects its scan input, so scan_in carries no functional data. Holding it at 0
# removes only paths that cannot carry data.
set_case_analysis 0 [get_ports scan_in*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Lookup ports
set lookup_in [get_ports {lk_req_valid* lk_req_addr* lk_req_id*}]
set lookup_out [get_ports {lk_req_ready* lk_rsp_valid* lk_rsp_id* lk_rsp_present*}]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max [rpm_budget 0.58 $period] $lookup_in
set_input_delay {*}$core -min 0 $lookup_in
set_output_delay {*}$core -max [rpm_budget 0.58 $period] $lookup_out
set_output_delay {*}$core -min 0 $lookup_out

# DRAM-cache channel
set channel_in [get_ports {dc_note_valid dc_note_fill dc_note_addr* dc_inv_credit}]
set channel_out [get_ports {dc_note_credit dc_inv_valid dc_inv_addr*}]
set_input_delay {*}$core -max [rpm_budget 0.42 $period] $channel_in
set_input_delay {*}$core -min 0 $channel_in
set_output_delay {*}$core -max [rpm_budget 0.42 $period] $channel_out
set_output_delay {*}$core -min 0 $channel_out

# APB, on its own clock
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb [at_mean_arrival apb_pclk]
set_input_delay {*}$apb -max [rpm_budget 0.45 $apb_period] $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max [rpm_budget 0.45 $apb_period] $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# ASYNCHRONOUS RESETS
# rst_n and apb_presetn are asynchronous at the pins and go only into their own two-flop synchronisers.
# The bound of one period of the synchronising clock keeps their wires short, and hold has no meaning.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# APB HANDSHAKE CROSSINGS
# clk and apb_pclk are asynchronous. The only paths between them are the 4-phase request and acknowledge,
# each into a two-flop synchroniser, and the address, write data and read snapshot, which are held stable
# while the handshake is open. Each is bounded by one core period, and hold across the crossing is not meaningful.
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
