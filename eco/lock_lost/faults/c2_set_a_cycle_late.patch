# Deliberate fault for a test: the flag is set one core cycle after the count
# run: registers
# expect: STATUS\.lock_lost after a clearing write in the cycle after the count: .*expected bit 2 at 0
--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -91,6 +91,7 @@
   logic [31:0] read_value;
   logic [7:0]  revision;
   logic        lock_lost;
+  logic        lock_loss_late;
 
   // Write control registers
   // Role and pixel source take only a write that leaves run at 0, so that no clock multiplexer switches under a
@@ -236,8 +237,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lock_lost <= 1'b0;
+      lock_loss_late <= 1'b0;
     end else begin
-      lock_lost <= cnt_lock_loss | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
+      lock_loss_late <= cnt_lock_loss;
+      lock_lost <= lock_loss_late | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
     end
   end
 
