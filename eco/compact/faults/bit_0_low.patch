Deliberate fault for the proofs of the compact derivative, never part of the design: bit 0 of the stepping
field is joined to its tie-low cell, as a moved jumper would join it, so ID reads 0x4D530100. make
compact-equiv-fault applies it to the base copy and must see the proof fail at the read data.

--- a/rtl/msel_stepping.sv
+++ b/rtl/msel_stepping.sv
@@ -8,4 +8,4 @@
 
-  (* keep *) sg13g2_tiehi bit_0_high (.L_HI(field[0]));
-  (* keep *) sg13g2_tielo bit_0_low (.L_LO());
+  (* keep *) sg13g2_tiehi bit_0_high (.L_HI());
+  (* keep *) sg13g2_tielo bit_0_low (.L_LO(field[0]));
 
