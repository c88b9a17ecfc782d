--- a/constraints/rpm_top_func.sdc
+++ b/constraints/rpm_top_func.sdc
@@ -42,11 +42,12 @@
 set_output_delay {*}$core -min 0 $lookup_out
 
 # DRAM-cache channel
+# With the controller moved east, the wires and logic outside the block take 50% of the period each way.
 set channel_in [get_ports {dc_note_valid dc_note_fill dc_note_addr* dc_inv_credit}]
 set channel_out [get_ports {dc_note_credit dc_inv_valid dc_inv_addr*}]
-set_input_delay {*}$core -max [rpm_budget 0.42 $period] $channel_in
+set_input_delay {*}$core -max [rpm_budget 0.50 $period] $channel_in
 set_input_delay {*}$core -min 0 $channel_in
-set_output_delay {*}$core -max [rpm_budget 0.42 $period] $channel_out
+set_output_delay {*}$core -max [rpm_budget 0.50 $period] $channel_out
 set_output_delay {*}$core -min 0 $channel_out
 
 # APB, on its own clock
