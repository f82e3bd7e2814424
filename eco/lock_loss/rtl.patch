diff -ru a/rtl/fmx_core.sv b/rtl/fmx_core.sv
--- a/rtl/fmx_core.sv
+++ b/rtl/fmx_core.sv
@@ -113,6 +113,7 @@
   logic        cnt_ingress_overflow;
   logic        cnt_usb_drop;
   logic        cnt_line_underrun;
+  logic        cnt_lock_loss;
   logic [11:0] stat_fill;
 
   // Video to multiplexer
@@ -364,6 +365,7 @@
     .cnt_ingress_overflow (cnt_ingress_overflow),
     .cnt_usb_drop         (cnt_usb_drop),
     .cnt_line_underrun    (cnt_line_underrun),
+    .cnt_lock_loss        (cnt_lock_loss),
     .stat_fill            (stat_fill)
   );
 
@@ -760,6 +762,7 @@
     .role            (ctrl_role),
     .clk_core        (clk_core),
     .rst_core_n      (rst_dp_n),
+    .rst_count_n     (rst_core_n),
     .fiber_data      (fiber_data_i),
     .line_word       (wide_rx_word),
     .line_run        (wide_rx_run),
@@ -769,7 +772,8 @@
     .lock_fail       (lock_fail),
     .stat_locked     (stat_locked),
     .stat_searching  (stat_searching),
-    .cnt_marker_miss (cnt_marker_miss)
+    .cnt_marker_miss (cnt_marker_miss),
+    .cnt_lock_loss   (cnt_lock_loss)
   );
 
   // Parse codeword payloads
diff -ru a/rtl/fmx_regs.sv b/rtl/fmx_regs.sv
--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -41,10 +41,11 @@
   input  logic        cnt_ingress_overflow,
   input  logic        cnt_usb_drop,
   input  logic        cnt_line_underrun,
+  input  logic        cnt_lock_loss,
   input  logic [11:0] stat_fill
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h464D_5801;
+  localparam logic [31:0] ID_VALUE = 32'h464D_5802;
 
   localparam logic [6:0] ADDR_ID = 7'h00;
   localparam logic [6:0] ADDR_CTRL = 7'h01;
@@ -64,8 +65,9 @@
   localparam logic [6:0] ADDR_CNT_INGRESS = 7'h16;
   localparam logic [6:0] ADDR_CNT_USB_DROP = 7'h17;
   localparam logic [6:0] ADDR_CNT_LINE_UNDERRUN = 7'h18;
+  localparam logic [6:0] ADDR_CNT_LOCK_LOSS = 7'h19;
 
-  localparam int COUNTERS = 10;
+  localparam int COUNTERS = 11;
   localparam int CORRECTED = 0;
   localparam int UNCORRECTABLE = 1;
   localparam int HEADER_FAULT = 2;
@@ -76,6 +78,7 @@
   localparam int INGRESS_OVERFLOW = 7;
   localparam int USB_DROP = 8;
   localparam int LINE_UNDERRUN = 9;
+  localparam int LOCK_LOSS = 10;
 
   logic        write_ctrl;
   logic [15:0] count_q [COUNTERS];
@@ -174,6 +177,7 @@
   assign count_step[INGRESS_OVERFLOW] = {4'd0, cnt_ingress_overflow};
   assign count_step[USB_DROP] = {4'd0, cnt_usb_drop};
   assign count_step[LINE_UNDERRUN] = {4'd0, cnt_line_underrun};
+  assign count_step[LOCK_LOSS] = {4'd0, cnt_lock_loss};
 
   // Select counter for a completed read
   always_comb begin
@@ -196,6 +200,7 @@
         ADDR_CNT_INGRESS: count_commit[INGRESS_OVERFLOW] = 1'b1;
         ADDR_CNT_USB_DROP: count_commit[USB_DROP] = 1'b1;
         ADDR_CNT_LINE_UNDERRUN: count_commit[LINE_UNDERRUN] = 1'b1;
+        ADDR_CNT_LOCK_LOSS: count_commit[LOCK_LOSS] = 1'b1;
         default: ;
       endcase
     end
@@ -245,6 +250,7 @@
       ADDR_CNT_INGRESS: read_value = {16'd0, count_q[INGRESS_OVERFLOW]};
       ADDR_CNT_USB_DROP: read_value = {16'd0, count_q[USB_DROP]};
       ADDR_CNT_LINE_UNDERRUN: read_value = {16'd0, count_q[LINE_UNDERRUN]};
+      ADDR_CNT_LOCK_LOSS: read_value = {16'd0, count_q[LOCK_LOSS]};
       default: read_value = '0;
     endcase
   end
diff -ru a/rtl/fmx_wide_rx.sv b/rtl/fmx_wide_rx.sv
--- a/rtl/fmx_wide_rx.sv
+++ b/rtl/fmx_wide_rx.sv
@@ -6,6 +6,7 @@
   input  logic        role,
   input  logic        clk_core,
   input  logic        rst_core_n,
+  input  logic        rst_count_n,
   input  logic [23:0] fiber_data,
   output logic [23:0] line_word,
   output logic        line_run,
@@ -15,7 +16,8 @@
   input  logic        lock_fail,
   output logic        stat_locked,
   output logic        stat_searching,
-  output logic        cnt_marker_miss
+  output logic        cnt_marker_miss,
+  output logic        cnt_lock_loss
 );
 
   localparam logic [23:0] MARKER = 24'hD29C35;
@@ -49,6 +51,8 @@
   logic        abort;
   logic        locked_wide;
   logic        searching_wide;
+  logic        loss;
+  logic [1:0]  loss_delay;
 
   // Sample the pads and compare with the marker
   always_ff @(posedge clk or negedge rst_n) begin
@@ -194,6 +198,28 @@
     .q     ({stat_locked, stat_searching})
   );
 
+  // Count a loss of lock once it has outlived the core datapath's reset
+  // A core datapath reset can end a lock through the interleaver's overrun one cycle before this unit sees the reset,
+  // so the loss waits two cycles and is dropped if the core reset has arrived by then.
+  assign loss = (state == FIND_LOCKED) && (abort || lost) && role;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      loss_delay <= '0;
+    end else begin
+      loss_delay <= {loss_delay[0] && core_up, loss && core_up};
+    end
+  end
+
+  fmx_event_cross u_loss_cross (
+    .src_clk   (clk),
+    .src_rst_n (rst_n),
+    .src_event (loss_delay[1] && core_up),
+    .dst_clk   (clk_core),
+    .dst_rst_n (rst_count_n),
+    .dst_pulse (cnt_lock_loss)
+  );
+
   fmx_event_cross u_miss_cross (
     .src_clk   (clk),
     .src_rst_n (rst_n),
