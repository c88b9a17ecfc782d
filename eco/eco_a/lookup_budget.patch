--- a/constraints/rpm_top_func.sdc
+++ b/constraints/rpm_top_func.sdc
@@ -33,12 +33,13 @@
 source /opt/signoff/sdc.tcl
 
 # Lookup ports
+# The home agent's directory check ahead of its ports leaves the block 35% of the period each way.
 set lookup_in [get_ports {lk_req_valid* lk_req_addr* lk_req_id*}]
 set lookup_out [get_ports {lk_req_ready* lk_rsp_valid* lk_rsp_id* lk_rsp_present*}]
 set core [at_mean_arrival clk]
-set_input_delay {*}$core -max [rpm_budget 0.58 $period] $lookup_in
+set_input_delay {*}$core -max [rpm_budget 0.65 $period] $lookup_in
 set_input_delay {*}$core -min 0 $lookup_in
-set_output_delay {*}$core -max [rpm_budget 0.58 $period] $lookup_out
+set_output_delay {*}$core -max [rpm_budget 0.65 $period] $lookup_out
 set_output_delay {*}$core -min 0 $lookup_out
 
 # DRAM-cache channel
