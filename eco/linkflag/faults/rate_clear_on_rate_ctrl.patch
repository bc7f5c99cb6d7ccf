Deliberate fault for the proof of the rate revision against the base, never part of the design: in the rate
copy only, a read of RATE_CTRL also clears the link-mode-changed flag. make linkflag-equiv-leak applies it
after eco/rate/rtl.patch and eco/linkflag/rtl.patch and must see the proof fail.

--- a/rtl/msel_regs.sv
+++ b/rtl/msel_regs.sv
@@ -309,7 +309,7 @@
   logic       status_read;
 
   assign link_differs = link_mode != link_seen;
-  assign status_read = s_axi_arvalid && s_axi_arready && s_axi_araddr == ADDR_STATUS;
+  assign status_read = s_axi_arvalid && s_axi_arready && (s_axi_araddr == ADDR_STATUS || s_axi_araddr == ADDR_RATE_CTRL);
 
   always_ff @(posedge axi_clk) begin
     if (!srst_n) begin
