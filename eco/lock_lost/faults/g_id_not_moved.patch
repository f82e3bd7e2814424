# Deliberate fault for a test: ID keeps the revision of release 2.0
# run: registers
# expect: ID after reset: register 0x00 reads 464d5803, expected 464d5804
--- a/rtl/fmx_regs.sv
+++ b/rtl/fmx_regs.sv
@@ -46,7 +46,7 @@
 );
 
   localparam logic [23:0] ID_PART = 24'h464D58;
-  localparam logic [7:0] REVISION = 8'h04;
+  localparam logic [7:0] REVISION = 8'h03;
 
   localparam logic [6:0] ADDR_ID = 7'h00;
   localparam logic [6:0] ADDR_CTRL = 7'h01;
