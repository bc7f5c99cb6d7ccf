Deliberate fault for the bench of the link-mode flag stepping, never part of the design: the stepping
keeps the first stepping's ID, 0x4D530100. Applied after eco/linkflag/rtl.patch, it must make every bench run
fail, since each run reads ID after the power-on reset.

--- a/rtl/msel_regs.sv
+++ b/rtl/msel_regs.sv
@@ -51,7 +51,7 @@
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
   // stepping 0x01 in ID[7:0]: the link-mode flag stepping
-  localparam logic [31:0] ID_VALUE = 32'h4D53_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4D53_0100;
 
   // register map
   localparam logic [11:0] ADDR_ID = 12'h000;
