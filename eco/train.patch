--- a/rtl/vlsq.sv
+++ b/rtl/vlsq.sv
@@ -173,6 +173,7 @@
   logic [ADDR_BITS-1:0] resolve_low;
   logic [ADDR_BITS-1:0] resolve_high;
   logic predict_enable;
+  logic freeze;
 
   // index buffer
   logic expect_room;
@@ -605,9 +606,9 @@
     .scan_en(scan_en),
     .lookup_index(lookup_index),
     .lookup_wait(lookup_wait),
-    .up_valid(squash_valid),
+    .up_valid(squash_valid & ~freeze),
     .up_index(squash_lwt_index),
-    .down_valid(train_down_valid),
+    .down_valid(train_down_valid & ~freeze),
     .down_index(train_down_index)
   );
 
@@ -735,7 +736,8 @@
     .wait_events(wait_events),
     .protocol_error_event(protocol_event),
     .flush_event(flush_pending),
-    .predict_enable(predict_enable)
+    .predict_enable(predict_enable),
+    .freeze(freeze)
   );
 
   // bank slices, each chain threaded through its own four slice chains
--- a/rtl/vlsq_regs.sv
+++ b/rtl/vlsq_regs.sv
@@ -9,7 +9,7 @@
   input  logic reg_req,
   input  logic reg_write,
   input  logic [7:0] reg_addr,
-  // CTRL holds the only writable bit
+  // CTRL holds the only writable bits
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] reg_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -24,7 +24,8 @@
   input  logic [3:0] wait_events,
   input  logic protocol_error_event,
   input  logic flush_event,
-  output logic predict_enable
+  output logic predict_enable,
+  output logic freeze
 );
 
   // register-port side
@@ -37,6 +38,7 @@
   logic command_write;
   logic [7:0] command_addr;
   logic command_enable;
+  logic command_freeze;
 
   // core side
   logic request_seen;
@@ -122,6 +124,7 @@
       command_write <= reg_write;
       command_addr <= reg_addr;
       command_enable <= reg_wdata[0];
+      command_freeze <= reg_wdata[1];
     end
     if (ack_rise) begin
       reg_rdata <= read_data;
@@ -148,7 +151,7 @@
 
   always_comb begin
     case (command_addr)
-      REG_CTRL: read_value = {31'd0, predict_enable};
+      REG_CTRL: read_value = {30'd0, freeze, predict_enable};
       REG_SQUASHES: read_value = squashes;
       REG_CHECKS: read_value = checks;
       REG_WAITS: read_value = waits;
@@ -174,6 +177,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       predict_enable <= 1'b1;
+      freeze <= 1'b0;
       squashes <= '0;
       checks <= '0;
       waits <= '0;
@@ -182,6 +186,7 @@
     end else begin
       if (perform && command_write && command_addr == REG_CTRL) begin
         predict_enable <= command_enable;
+        freeze <= command_freeze;
       end
       squashes <= clear_squashes ? '0 : squashes + 32'(squash_event);
       checks <= clear_checks ? '0 : checks + 32'(check_events);
