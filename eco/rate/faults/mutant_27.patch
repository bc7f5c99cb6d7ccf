Mutant 27 of the rate revision's second mutant draw, as the sign-off command builds it: bit 6 of the
lane's diagonal sum is inverted at the output of its register, so the phase-5 enable's hold path and the
read into diag_sum_hold both see the inverted bit. make rate-mutant-equiv applies it to the rate RTL copy.

--- a/rtl/msel_lane.sv
+++ b/rtl/msel_lane.sv
@@ -564,21 +564,24 @@
   logic [19:0] pass2_x2;
   logic        pass2_sign;
   logic [17:0] diag_sum;
+  logic [17:0] diag_sum_stored;
   logic [17:0] diag_sum_hold;
   logic        diag_sign_hold;
 
   assign diag_qp = widen(ws_b_dout[15:0]) - widen(diag_p_word);
   assign diag_pq = widen(diag_p_word) - widen(ws_b_dout[15:0]);
   assign diag_sum_next = {widen(ws_b_dout[15:0]) + widen(diag_p_word), 1'b0};
+  assign diag_sum = diag_sum_stored ^ 18'h00040;
 
   always_ff @(posedge clk) begin
+    diag_sum_stored <= diag_sum;
     if (phase == 3'd4) begin
       diag_p_word <= ws_b_dout[15:0];
     end
     if (phase == 3'd5) begin
       pass2_sign <= !diag_qp[16];
       pass2_x2 <= diag_qp[16] ? {2'b00, diag_pq, 1'b0} : {2'b00, diag_qp, 1'b0};
-      diag_sum <= diag_sum_next;
+      diag_sum_stored <= diag_sum_next;
       diag_sum_hold <= diag_sum;
       diag_sign_hold <= pass2_sign;
     end
