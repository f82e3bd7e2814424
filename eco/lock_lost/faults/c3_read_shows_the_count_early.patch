# Deliberate fault for a test: a read of STATUS in the cycle of the count already returns the flag set
# run: registers
# expect: STATUS\.lock_lost: reads in and after the count's cycle give bit 2 at 1 and 1
--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -257,7 +257,7 @@
       ADDR_OE: read_value = {27'd0, oe_usb, oe_i2s, oe_ret, oe_fiber, oe_pix};
       ADDR_GPIO_DIR: read_value = {29'd0, gpio_dir};
       ADDR_RESET: read_value = {28'd0, rst_req_dp, rst_req_ret, rst_req_wide, rst_req_pix};
-      ADDR_STATUS: read_value = {29'd0, lock_lost, stat_searching, stat_locked};
+      ADDR_STATUS: read_value = {29'd0, lock_lost | cnt_lock_loss, stat_searching, stat_locked};
       ADDR_LOOP: read_value = {4'd0, loop_setpoint, loop_ki, loop_kp};
       ADDR_AUDIO: read_value = {24'd0, aud_setpoint};
       ADDR_FILL: read_value = {20'd0, stat_fill};
