--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -46,7 +46,7 @@
 );
 
   localparam logic [23:0] ID_PART = 24'h464D58;
-  localparam logic [7:0] REVISION = 8'h03;
+  localparam logic [7:0] REVISION = 8'h04;
 
   localparam logic [6:0] ADDR_ID = 7'h00;
   localparam logic [6:0] ADDR_CTRL = 7'h01;
@@ -90,6 +90,7 @@
   logic [16:0] count_sum [COUNTERS];
   logic [31:0] read_value;
   logic [7:0]  revision;
+  logic        lock_lost;
 
   // Write control registers
   // Role and pixel source take only a write that leaves run at 0, so that no clock multiplexer switches under a
@@ -230,6 +231,16 @@
     end
   end
 
+  // Hold a loss of lock until STATUS is written with bit 2 at 1
+  // A loss in the cycle of the clearing write keeps the flag set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_lost <= 1'b0;
+    end else begin
+      lock_lost <= cnt_lock_loss | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
+    end
+  end
+
   // Read the revision from its tie cells
   fmx_revision #(
     .VALUE (REVISION)
@@ -246,7 +257,7 @@
       ADDR_OE: read_value = {27'd0, oe_usb, oe_i2s, oe_ret, oe_fiber, oe_pix};
       ADDR_GPIO_DIR: read_value = {29'd0, gpio_dir};
       ADDR_RESET: read_value = {28'd0, rst_req_dp, rst_req_ret, rst_req_wide, rst_req_pix};
-      ADDR_STATUS: read_value = {30'd0, stat_searching, stat_locked};
+      ADDR_STATUS: read_value = {29'd0, lock_lost, stat_searching, stat_locked};
       ADDR_LOOP: read_value = {4'd0, loop_setpoint, loop_ki, loop_kp};
       ADDR_AUDIO: read_value = {24'd0, aud_setpoint};
       ADDR_FILL: read_value = {20'd0, stat_fill};
