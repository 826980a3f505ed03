--- a/constraints/vlsq_func.sdc
+++ b/constraints/vlsq_func.sdc
@@ -1,4 +1,4 @@
-# vlsq functional mode
+# vlsq ECO revision, functional mode
 
 # core clock
 create_clock -name clk -period 1176 [get_ports clk]
@@ -49,9 +49,9 @@
 set_input_delay {*}$core -max [expr {0.45 * $core_period}] $commit_in
 set_input_delay {*}$core -min 0 $commit_in
 
-# scalar writeback
+# scalar writeback, at half the period in the ECO revision
 set writeback_in [get_ports {wb0_* wb1_*}]
-set_input_delay {*}$core -max [expr {0.40 * $core_period}] $writeback_in
+set_input_delay {*}$core -max [expr {0.50 * $core_period}] $writeback_in
 set_input_delay {*}$core -min 0 $writeback_in
 
 # index port
@@ -65,10 +65,11 @@
 set_output_delay {*}$core -max [expr {0.45 * $core_period}] $squash_out
 set_output_delay {*}$core -min 0 $squash_out
 
-# L1 bank ports
+# L1 bank ports at the east end, the requests at half the period in the
+# ECO revision
 set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports l1_credit*]
 set_input_delay {*}$core -min 0 [get_ports l1_credit*]
-set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports l1_req*]
+set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports l1_req*]
 set_output_delay {*}$core -min 0 [get_ports l1_req*]
 
 # scan enable and chains 0 to 7
--- a/constraints/vlsq_shift.sdc
+++ b/constraints/vlsq_shift.sdc
@@ -1,4 +1,4 @@
-# vlsq scan shift mode
+# vlsq ECO revision, scan shift mode
 
 # core clock
 create_clock -name clk -period 10000 [get_ports clk]
@@ -48,9 +48,9 @@
 set_input_delay {*}$core -max [expr {0.45 * $core_period}] $commit_in
 set_input_delay {*}$core -min 0 $commit_in
 
-# scalar writeback
+# scalar writeback, at half the period in the ECO revision
 set writeback_in [get_ports {wb0_* wb1_*}]
-set_input_delay {*}$core -max [expr {0.40 * $core_period}] $writeback_in
+set_input_delay {*}$core -max [expr {0.50 * $core_period}] $writeback_in
 set_input_delay {*}$core -min 0 $writeback_in
 
 # index port
@@ -64,10 +64,11 @@
 set_output_delay {*}$core -max [expr {0.45 * $core_period}] $squash_out
 set_output_delay {*}$core -min 0 $squash_out
 
-# L1 bank ports
+# L1 bank ports at the east end, the requests at half the period in the
+# ECO revision
 set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports l1_credit*]
 set_input_delay {*}$core -min 0 [get_ports l1_credit*]
-set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports l1_req*]
+set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports l1_req*]
 set_output_delay {*}$core -min 0 [get_ports l1_req*]
 
 # scan enable and chains 0 to 7
