Deliberate fault for the masked proof of the link-mode flag stepping, never part of the design: the stepping
also clears ID[8], so ID reads 0x4D530001. Only ID[7:0] is hidden from the comparison, and a mask of a wider
field would miss it. make linkflag-masked-equiv-id-fault applies it after eco/linkflag/rtl.patch and must see
the proof fail.

--- a/rtl/msel_regs.sv
+++ b/rtl/msel_regs.sv
@@ -51,7 +51,7 @@
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
   // stepping 0x01 in ID[7:0]: the link-mode flag stepping
-  localparam logic [31:0] ID_VALUE = 32'h4D53_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4D53_0001;
 
   // register map
   localparam logic [11:0] ADDR_ID = 12'h000;
