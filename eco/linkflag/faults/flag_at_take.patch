Deliberate fault for the bench of the link-mode flag stepping, never part of the design: the flag follows
the link mode of the last decision taken on dec_ instead of the decision that entered the output register, so
a decision held by dec_ready sets the flag only when it is taken. Applied after eco/linkflag/rtl.patch, it must
make random_start fail, which reads STATUS while such a decision waits.

--- a/rtl/msel_regs.sv
+++ b/rtl/msel_regs.sv
@@ -263,7 +263,20 @@
   logic       link_differs;
   logic       status_read;
 
-  assign link_differs = link_mode != link_seen;
+  // the link mode of the last decision taken on dec_, back to 0 at a memory test end
+  logic [1:0] link_taken;
+  logic       done_before;
+
+  always_ff @(posedge clk) begin
+    done_before <= bist_done;
+    if (!srst_n) begin
+      link_taken <= 2'd0;
+    end else if (ev_dec || (bist_done && !done_before)) begin
+      link_taken <= link_mode;
+    end
+  end
+
+  assign link_differs = link_taken != link_seen;
   assign status_read = s_axi_arvalid && s_axi_arready && s_axi_araddr == ADDR_STATUS;
 
   always_ff @(posedge axi_clk) begin
@@ -271,7 +284,7 @@
       link_seen <= 2'd0;
       link_changed <= 1'b0;
     end else begin
-      link_seen <= link_mode;
+      link_seen <= link_taken;
       link_changed <= link_differs || (link_changed && !status_read);
     end
   end
