diff -rN -U1 a/rtl/msel_regs.sv b/rtl/msel_regs.sv
--- a/rtl/msel_regs.sv
+++ b/rtl/msel_regs.sv
@@ -52,3 +52,4 @@
   localparam logic [1:0]  SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE = 32'h4D53_0100;
+  // stepping 0x01 in ID[7:0]: the link-mode flag stepping
+  localparam logic [31:0] ID_VALUE = 32'h4D53_0101;
 
@@ -256,3 +257,25 @@
 
-  assign status = {14'd0, link_mode, 1'b0, decided_count, 4'd0, st_hunting, bist_fail && bist_done, bist_done, bist_busy};
+  // link mode changed, STATUS[20]: on the AXI clock, like the read that clears it. Set at each axi_clk edge at
+  // which the link mode differs from the one that the edge before took, cleared by an accepted STATUS read
+  // unless the link mode changes in that cycle too, reset with the core status and kept by an AXI reset.
+  logic [1:0] link_seen;
+  logic       link_changed;
+  logic       link_differs;
+  logic       status_read;
+
+  assign link_differs = link_mode != link_seen;
+  assign status_read = s_axi_arvalid && s_axi_arready && s_axi_araddr == ADDR_STATUS;
+
+  always_ff @(posedge axi_clk) begin
+    if (!srst_n) begin
+      link_seen <= 2'd0;
+      link_changed <= 1'b0;
+    end else begin
+      link_seen <= link_mode;
+      link_changed <= link_differs || (link_changed && !status_read);
+    end
+  end
+
+  assign status = {11'd0, srst_n && (link_changed || link_differs), 2'd0, link_mode, 1'b0, decided_count, 4'd0,
+                   st_hunting, bist_fail && bist_done, bist_done, bist_busy};
 
