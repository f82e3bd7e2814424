# Deliberate fault for a test: RESET.wide clears the flag
# run: resets_rx
# expect: STATUS\.lock_lost right after RESET\.wide: .*expected bit 2 at 1
--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -237,7 +237,7 @@
     if (!rst_n) begin
       lock_lost <= 1'b0;
     end else begin
-      lock_lost <= cnt_lock_loss | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
+      lock_lost <= cnt_lock_loss | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]) & ~rst_req_wide);
     end
   end
 
