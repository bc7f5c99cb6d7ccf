Deliberate fault for the bench of the link-mode flag stepping, never part of the design: the AXI reset
clears the flag. Applied after eco/linkflag/rtl.patch, it must make reset_axi fail (a change during its AXI
reset in traffic) and reset_min (AXI resets alone that keep a set flag).

--- a/rtl/msel_regs.sv
+++ b/rtl/msel_regs.sv
@@ -272,7 +272,7 @@
       link_changed <= 1'b0;
     end else begin
       link_seen <= link_mode;
-      link_changed <= link_differs || (link_changed && !status_read);
+      link_changed <= axi_srst_n && (link_differs || (link_changed && !status_read));
     end
   end
 
