diff -rN -U2 a/rtl/msel_regs.sv b/rtl/msel_regs.sv
--- a/rtl/msel_regs.sv
+++ b/rtl/msel_regs.sv
@@ -54,4 +54,8 @@
   localparam logic [31:0] ID_VALUE = 32'h4D53_0101;
 
+  // ID[7:0] is read from the constant cells of the stepping wrapper, ID[31:8] from ID_VALUE
+  logic [7:0] stepping_field;
+  msel_stepping stepping (.field(stepping_field));
+
   // register map
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -283,5 +287,5 @@
     read_known = 1'b1;
     case (s_axi_araddr)
-      ADDR_ID: read_value = ID_VALUE;
+      ADDR_ID: read_value = {ID_VALUE[31:8], stepping_field};
       ADDR_STATUS: read_value = status;
       ADDR_AVG: read_value = avg_word;
