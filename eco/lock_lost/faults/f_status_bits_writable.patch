# Deliberate fault for a test: a write of STATUS sets bits 1:0 until the next write
# run: lock
# expect: STATUS bits 1:0 after a write of [0-9a-f]{8} while locked: register 0x05 reads
--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -91,6 +91,7 @@
   logic [31:0] read_value;
   logic [7:0]  revision;
   logic        lock_lost;
+  logic [1:0]  status_written;
 
   // Write control registers
   // Role and pixel source take only a write that leaves run at 0, so that no clock multiplexer switches under a
@@ -241,6 +242,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_written <= 2'b00;
+    end else if (reg_write && reg_addr == ADDR_STATUS) begin
+      status_written <= reg_wdata[1:0];
+    end
+  end
+
   // Read the revision from its tie cells
   fmx_revision #(
     .VALUE (REVISION)
@@ -257,7 +266,7 @@
       ADDR_OE: read_value = {27'd0, oe_usb, oe_i2s, oe_ret, oe_fiber, oe_pix};
       ADDR_GPIO_DIR: read_value = {29'd0, gpio_dir};
       ADDR_RESET: read_value = {28'd0, rst_req_dp, rst_req_ret, rst_req_wide, rst_req_pix};
-      ADDR_STATUS: read_value = {29'd0, lock_lost, stat_searching, stat_locked};
+      ADDR_STATUS: read_value = {29'd0, lock_lost, {stat_searching, stat_locked} | status_written};
       ADDR_LOOP: read_value = {4'd0, loop_setpoint, loop_ki, loop_kp};
       ADDR_AUDIO: read_value = {24'd0, aud_setpoint};
       ADDR_FILL: read_value = {20'd0, stat_fill};
