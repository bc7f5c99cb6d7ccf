Control for the mutant proof, never part of the design: bit 6 of the lane's diagonal sum is inverted
only where diag_sum_hold reads it. make rate-mutant-equiv-read applies it to the rate RTL copy and must
see the proof fail.

--- a/rtl/msel_lane.sv
+++ b/rtl/msel_lane.sv
@@ -579,7 +579,7 @@
       pass2_sign <= !diag_qp[16];
       pass2_x2 <= diag_qp[16] ? {2'b00, diag_pq, 1'b0} : {2'b00, diag_qp, 1'b0};
       diag_sum <= diag_sum_next;
-      diag_sum_hold <= diag_sum;
+      diag_sum_hold <= diag_sum ^ 18'h00040;
       diag_sign_hold <= pass2_sign;
     end
   end
