# Deliberate fault for a test: the flag keeps its value through rst_n and is cleared in the register file's first cycle after it
# run: unit:fmx_regs_tb
# expect: STATUS\.lock_lost: a read in the first core cycle after rst_n returns 00000004
--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -90,7 +90,8 @@
   logic [16:0] count_sum [COUNTERS];
   logic [31:0] read_value;
   logic [7:0]  revision;
-  logic        lock_lost;
+  logic        lock_lost = 1'b0;
+  logic        lock_lost_started;
 
   // Write control registers
   // Role and pixel source take only a write that leaves run at 0, so that no clock multiplexer switches under a
@@ -235,9 +236,17 @@
   // A loss in the cycle of the clearing write keeps the flag set.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      lock_lost <= 1'b0;
+      lock_lost_started <= 1'b0;
     end else begin
-      lock_lost <= cnt_lock_loss | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
+      lock_lost_started <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && !lock_lost_started) begin
+      lock_lost <= 1'b0;
+    end else if (rst_n) begin
+        lock_lost <= cnt_lock_loss | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
     end
   end
 
