Deliberate fault for the masked proof of the link-mode-changed flag, never part of the design: the flag also
toggles bit 20 of DROP_COUNT. A mask of bit 20 on every read would hide it. make linkflag-masked-equiv-fault
applies it after eco/linkflag/rtl.patch and must see the proof fail.

--- a/rtl/msel_regs.sv
+++ b/rtl/msel_regs.sv
@@ -291,7 +291,7 @@
       ADDR_HYST: read_value = hyst_word;
       ADDR_DEC_COUNT: read_value = dec_count;
       ADDR_SET_COUNT: read_value = set_count;
-      ADDR_DROP_COUNT: read_value = {beat_drop_count, set_drop_count};
+      ADDR_DROP_COUNT: read_value = {beat_drop_count[15:5], beat_drop_count[4] ^ link_changed, beat_drop_count[3:0], set_drop_count};
       ADDR_VOTE: read_value = {1'b0, vote_n3, 1'b0, vote_n2, 1'b0, vote_n1, 1'b0, vote_n0};
       default: begin
         read_value = 32'd0;
