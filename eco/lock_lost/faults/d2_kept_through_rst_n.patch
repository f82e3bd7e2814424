# Deliberate fault for a test: rst_n leaves the flag as it was
# run: resets_rx
# expect: STATUS\.lock_lost right after rst_n: .*expected bit 2 at 0
--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -90,7 +90,7 @@
   logic [16:0] count_sum [COUNTERS];
   logic [31:0] read_value;
   logic [7:0]  revision;
-  logic        lock_lost;
+  logic        lock_lost = 1'b0;
 
   // Write control registers
   // Role and pixel source take only a write that leaves run at 0, so that no clock multiplexer switches under a
@@ -233,10 +233,8 @@
 
   // Hold a loss of lock until STATUS is written with bit 2 at 1
   // A loss in the cycle of the clearing write keeps the flag set.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      lock_lost <= 1'b0;
-    end else begin
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
       lock_lost <= cnt_lock_loss | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
     end
   end
