# Deliberate fault for a test: a clearing write wins over a loss in the same cycle
# run: registers
# expect: STATUS\.lock_lost after a clearing write in the cycle of the count: .*expected bit 2 at 1
--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -237,7 +237,7 @@
     if (!rst_n) begin
       lock_lost <= 1'b0;
     end else begin
-      lock_lost <= cnt_lock_loss | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
+      lock_lost <= (cnt_lock_loss | lock_lost) & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]);
     end
   end
 
