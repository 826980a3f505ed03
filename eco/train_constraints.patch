--- a/constraints/vlsq_func.sdc
+++ b/constraints/vlsq_func.sdc
@@ -124,7 +124,8 @@
 
 # Bound the held command into the clk domain. It is loaded only while the request
 # level is low and read only while the synchronized level is high, so hold is not checked.
-set request_data [get_cells {u_regs.command_write* u_regs.command_addr* u_regs.command_enable*}]
+# Release 1.1 holds the freeze bit beside the enable bit.
+set request_data [get_cells {u_regs.command_write* u_regs.command_addr* u_regs.command_enable* u_regs.command_freeze*}]
 set_max_delay $crossing_bound -ignore_clock_latency -from $request_data -to [get_clocks clk]
 set_false_path -hold -from $request_data -to [get_clocks clk]
 
--- a/constraints/vlsq_shift.sdc
+++ b/constraints/vlsq_shift.sdc
@@ -123,7 +123,8 @@
 
 # Bound the held command into the clk domain. It is loaded only while the request
 # level is low and read only while the synchronized level is high, so hold is not checked.
-set request_data [get_cells {u_regs.command_write* u_regs.command_addr* u_regs.command_enable*}]
+# Release 1.1 holds the freeze bit beside the enable bit.
+set request_data [get_cells {u_regs.command_write* u_regs.command_addr* u_regs.command_enable* u_regs.command_freeze*}]
 set_max_delay $crossing_bound -ignore_clock_latency -from $request_data -to [get_clocks clk]
 set_false_path -hold -from $request_data -to [get_clocks clk]
 
