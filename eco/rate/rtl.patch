diff -ruN a/rtl/msel_decide.sv b/rtl/msel_decide.sv
--- a/rtl/msel_decide.sv
+++ b/rtl/msel_decide.sv
@@ -15,6 +15,11 @@
   input  logic [11:0] cfg_thr_two,
   input  logic [11:0] cfg_thr_div,
   input  logic [10:0] cfg_hyst,
+  input  logic        cfg_rate_enable,
+  input  logic [11:0] cfg_loss_single,
+  input  logic [11:0] cfg_loss_div,
+  input  logic [11:0] cfg_loss_two,
+  input  logic [11:0] cfg_loss_four,
 
   output logic        dec_valid,
   input  logic        dec_ready,
@@ -35,6 +40,13 @@
   output logic        bist_fail_sinr
 );
 
+  // table index min(|s|, 511), with |-2048| = 2048
+  function automatic logic [8:0] table_index(input logic [11:0] value);
+    logic [11:0] magnitude;
+    magnitude = value[11] ? 12'(-value) : value;
+    return magnitude[11:9] != 3'd0 ? 9'd511 : magnitude[8:0];
+  endfunction
+
   // one decision in flight, so a subband never reads a store entry that is still being written
   typedef enum logic [2:0] {
     IDLE,
@@ -84,12 +96,29 @@
   logic signed [11:0] thr_two;
   logic signed [11:0] thr_div;
   logic [10:0]        hyst;
+  logic               rate_enable;
+  logic [11:0]        loss [4];
+  logic signed [12:0] raised_offset [4];
 
   always_ff @(posedge clk) begin
     thr_four <= cfg_thr_four;
     thr_two <= cfg_thr_two;
     thr_div <= cfg_thr_div;
     hyst <= cfg_hyst;
+    rate_enable <= cfg_rate_enable;
+    loss[0] <= cfg_loss_single;
+    loss[1] <= cfg_loss_div;
+    loss[2] <= cfg_loss_two;
+    loss[3] <= cfg_loss_four;
+  end
+
+  // HYST - LOSS is formed on the way in to leave one adder per score in DECIDE. Like the copies, it loads
+  // every cycle.
+  always_ff @(posedge clk) begin
+    raised_offset[0] <= 13'(cfg_hyst) - 13'(cfg_loss_single);
+    raised_offset[1] <= 13'(cfg_hyst) - 13'(cfg_loss_div);
+    raised_offset[2] <= 13'(cfg_hyst) - 13'(cfg_loss_two);
+    raised_offset[3] <= 13'(cfg_hyst) - 13'(cfg_loss_four);
   end
 
   // decided flags
@@ -160,9 +189,114 @@
   assign pass_two = sinr_1 >= 13'(thr_two) - margin_two;
   assign pass_div = sinr_1 >= 13'(thr_div) - margin_div;
 
+  // table indices, taken with the result
+  logic [8:0]  stream_index [4];
+  logic [11:0] spread_base;
+
+  always_ff @(posedge clk) begin
+    if (state == IDLE) begin
+      for (int stream = 0; stream < 4; stream++) begin
+        stream_index[stream] <= table_index(sn_sinr[12 * stream +: 12]);
+      end
+      spread_base <= 12'((sn_sinr[11] ? 13'd0 : 13'(sn_sinr[10:0])) - 13'(signed'(sn_sinr[23:12])));
+    end
+  end
+
+  // stream rates and the diversity index, registered at the end of READ
+  logic [6:0]  stream_delta [4];
+  logic [10:0] stream_rate [4];
+  logic [11:0] spread;
+  logic [8:0]  spread_index;
+
+  for (genvar stream = 0; stream < 4; stream++) begin : streams
+    msel_rate_table lookup (
+      .index (stream_index[stream]),
+      .value (stream_delta[stream])
+    );
+  end
+
+  // C(s_0) - s_1 is never negative, because the SINRs come sorted
+  assign spread = spread_base + 12'(stream_delta[0]);
+
+  always_ff @(posedge clk) begin
+    for (int stream = 0; stream < 4; stream++) begin
+      stream_rate[stream] <= (sinr[12 * stream + 11] ? 11'd0 : sinr[12 * stream +: 11]) + 11'(stream_delta[stream]);
+    end
+    spread_index <= spread[11:9] != 3'd0 ? 9'd511 : spread[8:0];
+  end
+
+  // mode rates, registered at the end of WAIT
+  logic [6:0]  spread_delta;
+  logic [11:0] rate_div;
+  logic [11:0] rate_two;
+  logic [12:0] rate_four;
+
+  msel_rate_table spread_lookup (
+    .index (spread_index),
+    .value (spread_delta)
+  );
+
+  always_ff @(posedge clk) begin
+    rate_div <= 12'(stream_rate[0]) + 12'(spread_delta);
+    rate_two <= 12'(stream_rate[0]) + 12'(stream_rate[1]);
+    rate_four <= 13'(stream_rate[0]) + 13'(stream_rate[1]) + 13'(stream_rate[2]) + 13'(stream_rate[3]);
+  end
+
+  // scores less the losses, hysteresis on the previous mode
+  logic [12:0]        mode_rate [4];
+  logic signed [14:0] score [4];
+
+  assign mode_rate[0] = 13'(stream_rate[0]);
+  assign mode_rate[1] = 13'(rate_div);
+  assign mode_rate[2] = 13'(rate_two);
+  assign mode_rate[3] = rate_four;
+
+  for (genvar level = 0; level < 4; level++) begin : scores
+    logic signed [14:0] plain;
+    logic signed [14:0] raised;
+
+    assign plain = 15'(mode_rate[level]) - 15'(loss[level]);
+    assign raised = 15'(mode_rate[level]) + 15'(raised_offset[level]);
+    assign score[level] = was_decided && previous_mode == 2'(level) ? raised : plain;
+  end
+
+  // best level among those whose streams are present, ties to the lower level
+  logic       present_one;
+  logic       present_three;
+  logic       div_over_single;
+  logic       two_over_single;
+  logic       two_over_div;
+  logic       four_over_single;
+  logic       four_over_div;
+  logic       four_over_two;
+  logic [1:0] rate_mode;
+
+  assign present_one = sinr[23:12] != 12'h800;
+  assign present_three = sinr[47:36] != 12'h800;
+  assign div_over_single = score[1] > score[0];
+  assign two_over_single = score[2] > score[0];
+  assign two_over_div = score[2] > score[1];
+  assign four_over_single = score[3] > score[0];
+  assign four_over_div = score[3] > score[1];
+  assign four_over_two = score[3] > score[2];
+
+  always_comb begin
+    if (present_three && four_over_single && four_over_div && four_over_two) begin
+      rate_mode = 2'd3;
+    end else if (present_one && two_over_single && two_over_div) begin
+      rate_mode = 2'd2;
+    end else if (present_one && div_over_single) begin
+      rate_mode = 2'd1;
+    end else begin
+      rate_mode = 2'd0;
+    end
+  end
+
   always_comb begin
     if (nosignal) begin
       mode = 2'd0;
+    end else if (rate_enable) begin
+      mode = rate_mode;
     end else if (pass_four) begin
       mode = 2'd3;
     end else if (pass_two) begin
diff -ruN a/rtl/msel_regs.sv b/rtl/msel_regs.sv
--- a/rtl/msel_regs.sv
+++ b/rtl/msel_regs.sv
@@ -45,7 +45,12 @@
   output logic [11:0] cfg_thr_four,
   output logic [11:0] cfg_thr_two,
   output logic [11:0] cfg_thr_div,
-  output logic [10:0] cfg_hyst
+  output logic [10:0] cfg_hyst,
+  output logic        cfg_rate_enable,
+  output logic [11:0] cfg_loss_single,
+  output logic [11:0] cfg_loss_div,
+  output logic [11:0] cfg_loss_two,
+  output logic [11:0] cfg_loss_four
 );
 
   localparam logic [1:0]  OKAY = 2'b00;
@@ -65,8 +70,13 @@
   localparam logic [11:0] ADDR_SET_COUNT = 12'h024;
   localparam logic [11:0] ADDR_DROP_COUNT = 12'h028;
   localparam logic [11:0] ADDR_VOTE = 12'h02C;
-  localparam logic [11:0] RESERVED_FIRST = 12'h100;
-  localparam logic [11:0] RESERVED_LAST = 12'h1FC;
+  localparam logic [11:0] ADDR_RATE_CTRL = 12'h100;
+  localparam logic [11:0] ADDR_LOSS_SINGLE = 12'h104;
+  localparam logic [11:0] ADDR_LOSS_DIV = 12'h108;
+  localparam logic [11:0] ADDR_LOSS_TWO = 12'h10C;
+  localparam logic [11:0] ADDR_LOSS_FOUR = 12'h110;
+  localparam logic [11:0] RATE_FIRST = 12'h100;
+  localparam logic [11:0] RATE_LAST = 12'h1FC;
 
   // core-side counters
   logic [31:0] dec_count;
@@ -130,14 +140,14 @@
   assign write_strb = w_full ? held_strb : s_axi_wstrb;
 
   // write decode
-  logic        write_reserved;
+  logic        write_rate_block;
   logic        write_mapped;
   logic        write_known;
   logic [31:0] byte_mask;
 
-  assign write_reserved = write_addr >= RESERVED_FIRST && write_addr <= RESERVED_LAST;
+  assign write_rate_block = write_addr >= RATE_FIRST && write_addr <= RATE_LAST;
   assign write_mapped = write_addr[1:0] == 2'b00 && write_addr <= ADDR_VOTE;
-  assign write_known = write_reserved || write_mapped;
+  assign write_known = write_rate_block || write_mapped;
   assign byte_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};
 
   always_ff @(posedge axi_clk or negedge axi_arst_n) begin
@@ -182,6 +192,11 @@
   logic [11:0] thr_two;
   logic [11:0] thr_div;
   logic [10:0] hyst;
+  logic        rate_enable;
+  logic [11:0] loss_single;
+  logic [11:0] loss_div;
+  logic [11:0] loss_two;
+  logic [11:0] loss_four;
 
   logic [31:0] avg_word;
   logic [31:0] noise_floor_word;
@@ -189,6 +204,11 @@
   logic [31:0] thr_two_word;
   logic [31:0] thr_div_word;
   logic [31:0] hyst_word;
+  logic [31:0] rate_ctrl_word;
+  logic [31:0] loss_single_word;
+  logic [31:0] loss_div_word;
+  logic [31:0] loss_two_word;
+  logic [31:0] loss_four_word;
 
   assign avg_word = {20'd0, k_res, 4'd0, k_gram};
   assign noise_floor_word = {8'd0, noise_floor};
@@ -196,6 +216,11 @@
   assign thr_two_word = {20'd0, thr_two};
   assign thr_div_word = {20'd0, thr_div};
   assign hyst_word = {21'd0, hyst};
+  assign rate_ctrl_word = {31'd0, rate_enable};
+  assign loss_single_word = {20'd0, loss_single};
+  assign loss_div_word = {20'd0, loss_div};
+  assign loss_two_word = {20'd0, loss_two};
+  assign loss_four_word = {20'd0, loss_four};
 
   // byte lanes merged into the addressed register
   logic [31:0] current_word;
@@ -209,6 +234,11 @@
       ADDR_THR_TWO: current_word = thr_two_word;
       ADDR_THR_DIV: current_word = thr_div_word;
       ADDR_HYST: current_word = hyst_word;
+      ADDR_RATE_CTRL: current_word = rate_ctrl_word;
+      ADDR_LOSS_SINGLE: current_word = loss_single_word;
+      ADDR_LOSS_DIV: current_word = loss_div_word;
+      ADDR_LOSS_TWO: current_word = loss_two_word;
+      ADDR_LOSS_FOUR: current_word = loss_four_word;
       default: current_word = 32'd0;
     endcase
   end
@@ -224,6 +254,11 @@
       thr_two <= 12'h140;
       thr_div <= 12'h0A0;
       hyst <= 11'h020;
+      rate_enable <= 1'b0;
+      loss_single <= 12'd0;
+      loss_div <= 12'd0;
+      loss_two <= 12'd0;
+      loss_four <= 12'd0;
     end else if (write_now) begin
       case (write_addr)
         ADDR_AVG: begin
@@ -235,6 +270,11 @@
         ADDR_THR_TWO: thr_two <= merged[11:0];
         ADDR_THR_DIV: thr_div <= merged[11:0];
         ADDR_HYST: hyst <= merged[10:0];
+        ADDR_RATE_CTRL: rate_enable <= merged[0];
+        ADDR_LOSS_SINGLE: loss_single <= merged[11:0];
+        ADDR_LOSS_DIV: loss_div <= merged[11:0];
+        ADDR_LOSS_TWO: loss_two <= merged[11:0];
+        ADDR_LOSS_FOUR: loss_four <= merged[11:0];
         default: ;
       endcase
     end
@@ -248,14 +288,23 @@
   assign cfg_thr_two = thr_two;
   assign cfg_thr_div = thr_div;
   assign cfg_hyst = hyst;
+  assign cfg_rate_enable = rate_enable;
+  assign cfg_loss_single = loss_single;
+  assign cfg_loss_div = loss_div;
+  assign cfg_loss_two = loss_two;
+  assign cfg_loss_four = loss_four;
 
   // read channel
   logic [31:0] status;
   logic [31:0] read_value;
   logic        read_known;
+  logic [31:0] loss_mask;
 
   assign status = {14'd0, link_mode, 1'b0, decided_count, 4'd0, st_hunting, bist_fail && bist_done, bist_done, bist_busy};
 
+  // the losses read 0 while the enable is 0, as the whole block does in the base
+  assign loss_mask = {32{rate_enable}};
+
   always_comb begin
     read_known = 1'b1;
     case (s_axi_araddr)
@@ -271,9 +320,14 @@
       ADDR_SET_COUNT: read_value = set_count;
       ADDR_DROP_COUNT: read_value = {beat_drop_count, set_drop_count};
       ADDR_VOTE: read_value = {1'b0, vote_n3, 1'b0, vote_n2, 1'b0, vote_n1, 1'b0, vote_n0};
+      ADDR_RATE_CTRL: read_value = rate_ctrl_word;
+      ADDR_LOSS_SINGLE: read_value = loss_single_word & loss_mask;
+      ADDR_LOSS_DIV: read_value = loss_div_word & loss_mask;
+      ADDR_LOSS_TWO: read_value = loss_two_word & loss_mask;
+      ADDR_LOSS_FOUR: read_value = loss_four_word & loss_mask;
       default: begin
         read_value = 32'd0;
-        read_known = s_axi_araddr >= RESERVED_FIRST && s_axi_araddr <= RESERVED_LAST;
+        read_known = s_axi_araddr >= RATE_FIRST && s_axi_araddr <= RATE_LAST;
       end
     endcase
   end
diff -ruN a/rtl/msel_top.sv b/rtl/msel_top.sv
--- a/rtl/msel_top.sv
+++ b/rtl/msel_top.sv
@@ -120,6 +120,11 @@
   logic [11:0] cfg_thr_two;
   logic [11:0] cfg_thr_div;
   logic [10:0] cfg_hyst;
+  logic        cfg_rate_enable;
+  logic [11:0] cfg_loss_single;
+  logic [11:0] cfg_loss_div;
+  logic [11:0] cfg_loss_two;
+  logic [11:0] cfg_loss_four;
   logic        st_hunting;
   logic        ev_set_drop;
   logic        ev_beat_drop;
@@ -176,7 +181,12 @@
     .cfg_thr_four    (cfg_thr_four),
     .cfg_thr_two     (cfg_thr_two),
     .cfg_thr_div     (cfg_thr_div),
-    .cfg_hyst        (cfg_hyst)
+    .cfg_hyst        (cfg_hyst),
+    .cfg_rate_enable (cfg_rate_enable),
+    .cfg_loss_single (cfg_loss_single),
+    .cfg_loss_div    (cfg_loss_div),
+    .cfg_loss_two    (cfg_loss_two),
+    .cfg_loss_four   (cfg_loss_four)
   );
 
   // ingest
@@ -320,6 +330,11 @@
     .cfg_thr_two    (cfg_thr_two),
     .cfg_thr_div    (cfg_thr_div),
     .cfg_hyst       (cfg_hyst),
+    .cfg_rate_enable (cfg_rate_enable),
+    .cfg_loss_single (cfg_loss_single),
+    .cfg_loss_div   (cfg_loss_div),
+    .cfg_loss_two   (cfg_loss_two),
+    .cfg_loss_four  (cfg_loss_four),
     .dec_valid      (dec_valid),
     .dec_ready      (dec_ready),
     .dec_subband    (dec_subband),
