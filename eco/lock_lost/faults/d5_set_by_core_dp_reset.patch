# Deliberate fault for a test: a write of RESET with core_dp at 1 sets the flag
# run: resets_rx
# expect: STATUS\.lock_lost right after RESET\.core_dp: .*expected bit 2 at 0
--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -237,7 +237,8 @@
     if (!rst_n) begin
       lock_lost <= 1'b0;
     end else begin
-      lock_lost <= cnt_lock_loss | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
+      lock_lost <= cnt_lock_loss | (reg_write & (reg_addr == ADDR_RESET) & reg_wdata[3])
+                 | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
     end
   end
 
