Deliberate fault for the bench of the link-mode flag stepping, never part of the design: a link mode change
sets the flag only while the AXI side is out of reset, so a change during an AXI reset is lost. Applied after
eco/linkflag/rtl.patch, it must make reset_axi fail, whose AXI reset in traffic starts with the flag clear and
lasts until the link mode has changed.

--- a/rtl/msel_regs.sv
+++ b/rtl/msel_regs.sv
@@ -272,7 +272,7 @@
       link_changed <= 1'b0;
     end else begin
       link_seen <= link_mode;
-      link_changed <= link_differs || (link_changed && !status_read);
+      link_changed <= (link_differs && axi_srst_n) || (link_changed && !status_read);
     end
   end
 
