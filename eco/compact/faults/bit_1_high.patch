Deliberate fault for the proofs of the compact derivative, never part of the design: bit 1 of the stepping
field is joined to its tie-high cell, as a moved jumper would join it, so ID reads 0x4D530103. make
compact-rate-equiv-fault and compact-rate-base-equiv-fault apply it to the rate copy and must see the proof fail
at the read data.

--- a/rtl/msel_stepping.sv
+++ b/rtl/msel_stepping.sv
@@ -11,4 +11,4 @@
 
-  (* keep *) sg13g2_tiehi bit_1_high (.L_HI());
-  (* keep *) sg13g2_tielo bit_1_low (.L_LO(field[1]));
+  (* keep *) sg13g2_tiehi bit_1_high (.L_HI(field[1]));
+  (* keep *) sg13g2_tielo bit_1_low (.L_LO());
 
