Deliberate fault for the equivalence proof, never part of the design: the rate mode is taken for
subband 63 even while the enable is 0. make rate-equiv-leak applies it after eco/rate/rtl.patch and must
see the proof fail.

--- a/rtl/msel_decide.sv
+++ b/rtl/msel_decide.sv
@@ -271,7 +271,7 @@
   always_comb begin
     if (nosignal) begin
       mode = 2'd0;
-    end else if (rate_enable) begin
+    end else if (rate_enable || subband == 6'd63) begin
       mode = rate_mode;
     end else if (pass_four) begin
       mode = 2'd3;
