--- a/design.json
+++ b/design.json
@@ -58,14 +58,14 @@
     ],
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=reset_core +seed=2",
+      "+test=workload +rate=workload",
+      "+test=reset_core +seed=2 +rate=reset",
       "+test=reset_axi +seed=3",
-      "+test=reset_min +seed=4 +verilator+rand+reset+2",
-      "+test=axi_regs +seed=5",
-      "+test=backpressure +seed=6",
+      "+test=reset_min +seed=4 +verilator+rand+reset+2 +rate=reset_min",
+      "+test=axi_regs +seed=5 +rate=regs",
+      "+test=backpressure +seed=6 +rate=switch",
       "+test=memory_test +seed=7",
-      "+test=extremes +seed=8",
+      "+test=extremes +seed=8 +rate=table",
       "+test=noise +seed=9",
       "+test=random_start +seed=10 +verilator+rand+reset+2",
       "+test=resync +seed=11",
--- a/tb/msel_est_driver.sv
+++ b/tb/msel_est_driver.sv
@@ -78,6 +78,16 @@
     return range == 0 ? random_state : random_state % range;
   endfunction
 
+  function automatic void restart();
+    next = 0;
+    accepted = 0;
+    running = 1'b0;
+    done = 1'b0;
+    event_pending = 1'b0;
+    event_offer = 1'b0;
+    est_valid = 1'b0;
+  endfunction
+
   function automatic void load(string path, int count);
     for (int i = 0; i < MAX_BEATS; i++) begin
       stream[i] = 'x;
--- a/tb/msel_scoreboard.sv
+++ b/tb/msel_scoreboard.sv
@@ -17,13 +17,24 @@
   localparam int MAX_FOLDS = 2048;
   localparam int MAX_BEATS = 8192;
   localparam int MAX_CONFIGS = 256;
-  localparam int INFO_WORDS = 656;
+  localparam int INFO_WORDS = 1168;
   localparam int INFO_CONFIG = 16;
   localparam int INFO_IDEAL = 400;
+  localparam int INFO_RATE_TABLE = 656;
+  localparam int RATE_ENTRIES = 512;
+  localparam logic [31:0] RATE_MARK = 32'h52415445;
 
   // a decision may have been made with any configuration in force this many cycles before it was offered
   localparam int DECIDE_WINDOW = 400;
 
+  // rate cases hold a decision offered 100 cycles after a write to the new settings
+  localparam int RATE_WINDOW = 80;
+  int decide_window;
+
+  initial begin
+    decide_window = DECIDE_WINDOW;
+  end
+
   logic [127:0] fold_table [0:MAX_FOLDS-1];
   logic [31:0] info [0:INFO_WORDS-1];
   int folds;
@@ -73,6 +84,11 @@
   int hyst [MAX_CONFIGS];
   longint config_start [MAX_CONFIGS];
   longint config_end [MAX_CONFIGS];
+  bit rate_enable [MAX_CONFIGS];
+  int loss [MAX_CONFIGS][4];
+
+  // rate of a stream, 1/64 bit/s/Hz per step of 1/64 log2
+  int rate_table [RATE_ENTRIES];
 
   // noise run tolerance
   int tolerance;
@@ -80,6 +96,7 @@
 
   int watch;
   int repeats;
+  bit strict;
   int repeated_fold [64];
 
   initial begin
@@ -97,6 +114,11 @@
   int offer_avail;
 
   initial begin
+    clear();
+  end
+
+  // state of a new case
+  function automatic void clear();
     folds = 0;
     segment = 0;
     beats_accepted = 0;
@@ -105,8 +127,9 @@
     segment_transfers = 0;
     last_accept_cycle = 0;
     last_transfer_cycle = 0;
-    errors = 0;
     loaded = 1'b0;
+    repeats = 0;
+    strict = 1'b0;
     config_count = 0;
     offer_open = 1'b0;
     offer_cycle = 0;
@@ -137,6 +160,14 @@
     for (int v = 0; v < 4; v++) begin
       votes[v] = 0;
     end
+    for (int s = 0; s < 64; s++) begin
+      fold_list[s].delete();
+      repeated_fold[s] = -1;
+    end
+  endfunction
+
+  initial begin
+    errors = 0;
   end
 
   function automatic void fail(string message);
@@ -154,12 +185,52 @@
     return signed12(fold_table[f][64 + 12 * i +: 12]);
   endfunction
 
+  // the table index saturates at its last entry, which is 0
+  function automatic int rate_step(int index);
+    return rate_table[index < RATE_ENTRIES ? index : RATE_ENTRIES - 1];
+  endfunction
+
+  function automatic int stream_rate(int sinr);
+    return (sinr > 0 ? sinr : 0) + rate_step(sinr < 0 ? -sinr : sinr);
+  endfunction
+
+  // rate rule: the largest mode rate less its loss, the stored mode raised by the hysteresis, over the
+  // levels whose reported stream is present
+  function automatic int decide_rate(int f, bit was_decided, int prior, int c);
+    int sinr [4];
+    int score [4];
+    bit eligible [4];
+    int best;
+    for (int i = 0; i < 4; i++) begin
+      sinr[i] = fold_sinr(f, i);
+    end
+    score[0] = stream_rate(sinr[0]);
+    score[1] = score[0] + rate_step(score[0] - sinr[1]);
+    score[2] = score[0] + stream_rate(sinr[1]);
+    score[3] = score[2] + stream_rate(sinr[2]) + stream_rate(sinr[3]);
+    eligible[0] = 1'b1;
+    eligible[1] = sinr[1] > -2048;
+    eligible[2] = sinr[1] > -2048;
+    eligible[3] = sinr[3] > -2048;
+    best = 0;
+    for (int level = 0; level < 4; level++) begin
+      score[level] += -loss[c][level] + ((was_decided && prior == level) ? hyst[c] : 0);
+      if (eligible[level] && score[level] > score[best]) begin
+        best = level;
+      end
+    end
+    return best;
+  endfunction
+
   // decision rule of the specification
   function automatic int decide(int f, bit was_decided, int prior, int c);
     int margin;
     if (fold_table[f][32]) begin
       return 0;
     end
+    if (rate_enable[c]) begin
+      return decide_rate(f, was_decided, prior, c);
+    end
     margin = (was_decided && prior >= 3) ? hyst[c] : 0;
     if (fold_sinr(f, 3) >= thr_four[c] - margin) begin
       return 3;
@@ -200,10 +271,15 @@
   endfunction
 
   function automatic void config_change(logic [31:0] four, logic [31:0] two, logic [31:0] div,
-                                        logic [31:0] hysteresis, longint start, int lag);
-    if (config_count > 0 && thr_four[config_count - 1] == signed12(four[11:0])
-        && thr_two[config_count - 1] == signed12(two[11:0]) && thr_div[config_count - 1] == signed12(div[11:0])
-        && hyst[config_count - 1] == int'(hysteresis[10:0])) begin
+                                        logic [31:0] hysteresis, logic [31:0] rate [5], longint start, int lag);
+    bit same;
+    same = config_count > 0 && thr_four[config_count - 1] == signed12(four[11:0])
+           && thr_two[config_count - 1] == signed12(two[11:0]) && thr_div[config_count - 1] == signed12(div[11:0])
+           && hyst[config_count - 1] == int'(hysteresis[10:0]) && rate_enable[config_count - 1] == rate[0][0];
+    for (int level = 0; level < 4; level++) begin
+      same &= config_count > 0 && loss[config_count - 1][level] == int'(rate[level + 1][11:0]);
+    end
+    if (same) begin
       return;
     end
     if (config_count == MAX_CONFIGS) begin
@@ -217,13 +293,17 @@
     thr_two[config_count] = signed12(two[11:0]);
     thr_div[config_count] = signed12(div[11:0]);
     hyst[config_count] = int'(hysteresis[10:0]);
+    rate_enable[config_count] = rate[0][0];
+    for (int level = 0; level < 4; level++) begin
+      loss[config_count][level] = int'(rate[level + 1][11:0]);
+    end
     config_start[config_count] = start;
     config_end[config_count] = 64'h7fffffffffffffff;
     config_count++;
   endfunction
 
   function automatic bit config_in_window(int c, longint offered);
-    return config_start[c] <= offered && config_end[c] >= offered - DECIDE_WINDOW;
+    return config_start[c] <= offered && config_end[c] >= offered - decide_window;
   endfunction
 
   // the model's decision table of each fold, checked against the rule above
@@ -252,6 +332,9 @@
     for (int b = 0; b < MAX_BEATS; b++) begin
       fold_at_beat[b] = -1;
     end
+    for (int t = 0; t < RATE_ENTRIES; t++) begin
+      rate_table[t] = int'($floor(64.0 * $ln(1.0 + $pow(2.0, -real'(t) / 64.0)) / $ln(2.0) + 0.5));
+    end
 
     mismatches = 0;
     for (int f = 0; f < folds; f++) begin
@@ -266,6 +349,11 @@
       thr_two[0] = signed12(info[INFO_CONFIG + 8 * c + 3][11:0]);
       thr_div[0] = signed12(info[INFO_CONFIG + 8 * c + 4][11:0]);
       hyst[0] = int'(info[INFO_CONFIG + 8 * c + 5][10:0]);
+      rate_enable[0] = info[INFO_CONFIG + 8 * c + 6][24] === 1'b1;
+      loss[0][0] = int'(info[INFO_CONFIG + 8 * c + 6][11:0]);
+      loss[0][1] = int'(info[INFO_CONFIG + 8 * c + 6][23:12]);
+      loss[0][2] = int'(info[INFO_CONFIG + 8 * c + 7][11:0]);
+      loss[0][3] = int'(info[INFO_CONFIG + 8 * c + 7][23:12]);
       for (int situation = 0; situation < 5; situation++) begin
         model_mode = int'(fold_table[f][40 + 2 * situation +: 2]);
         if (decide(f, situation != 0, situation == 0 ? 0 : situation - 1, 0) != model_mode) begin
@@ -276,6 +364,17 @@
     if (mismatches != 0) begin
       fail($sformatf("the testbench's decision rule disagrees with the model in %0d cases", mismatches));
     end
+
+    // rate cases carry the model's table
+    if (info[7] == RATE_MARK) begin
+      mismatches = 0;
+      for (int t = 0; t < RATE_ENTRIES; t++) begin
+        mismatches += int'(info[INFO_RATE_TABLE + t] !== 32'(rate_table[t]));
+      end
+      if (mismatches != 0) begin
+        fail($sformatf("the testbench's rate table disagrees with the model in %0d entries", mismatches));
+      end
+    end
     loaded = 1'b1;
   endfunction
 
@@ -394,6 +493,10 @@
                        fold_sinr(f, 0), fold_sinr(f, 1), fold_sinr(f, 2), fold_sinr(f, 3), note));
       end
     end else begin
+      // paced cases decide every set
+      if (strict && found > used[s]) begin
+        fail($sformatf("subband %0d: %0d sets passed over without a decision", s, found - used[s]));
+      end
       used[s] = found + 1;
     end
 
--- a/tb/msel_tb.sv
+++ b/tb/msel_tb.sv
@@ -12,6 +12,7 @@
   localparam int EV_BOTH_RESET = 7;
   localparam int EV_IDLE = 8;
   localparam int EV_STALL = 9;
+  localparam int EV_RATE_WRITE = 10;
 
   // register map
   localparam logic [11:0] ID = 12'h000;
@@ -23,6 +24,7 @@
   localparam logic [11:0] SET_COUNT = 12'h024;
   localparam logic [11:0] DROP_COUNT = 12'h028;
   localparam logic [11:0] VOTE = 12'h02C;
+  localparam logic [11:0] RATE_CTRL = 12'h100;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
   localparam logic [31:0] ID_VALUE = 32'h4D530100;
@@ -31,6 +33,7 @@
   localparam int INFO_CHECKPOINT = 144;
   localparam int DEFAULTS_INDEX = 15;
   localparam longint WATCHDOG_CYCLES = 400000;
+  localparam int REGISTERS_RATE = 5;
   localparam int MEMORY_TEST_CYCLES = 20000;
 
   // clocks
@@ -216,6 +219,9 @@
   int errors;
   logic [31:0] random_state;
   logic [31:0] config_value [6];
+  logic [31:0] rate_value [REGISTERS_RATE];
+  bit rate_case;
+  longint part_start;
   int checkpoint;
   bit bist_done_expected;
   logic [31:0] set_base;
@@ -245,6 +251,11 @@
     for (int n = 0; n < 6; n++) begin
       config_value[n] = '0;
     end
+    for (int n = 0; n < REGISTERS_RATE; n++) begin
+      rate_value[n] = '0;
+    end
+    rate_case = 1'b0;
+    part_start = 0;
   end
 
   function automatic void fail(string message);
@@ -283,7 +294,44 @@
   endfunction
 
   function automatic void decide_config_changed(longint start, int lag);
-    scoreboard.config_change(config_value[2], config_value[3], config_value[4], config_value[5], start, lag);
+    scoreboard.config_change(config_value[2], config_value[3], config_value[4], config_value[5], rate_value, start,
+                             lag);
+  endfunction
+
+  // rate block: RATE_CTRL, then the four losses
+  function automatic int rate_index(logic [11:0] address);
+    if (address >= RATE_CTRL && address < RATE_CTRL + 12'(4 * REGISTERS_RATE) && address[1:0] == 2'd0) begin
+      return int'((address - RATE_CTRL) >> 2);
+    end
+    return -1;
+  endfunction
+
+  function automatic logic [31:0] rate_mask(int n);
+    return n == 0 ? 32'h1 : 32'hFFF;
+  endfunction
+
+  // losses read 0 while the enable is 0
+  function automatic logic [31:0] rate_read_value(logic [11:0] address);
+    int n;
+    n = rate_index(address);
+    if (n == 0 || (n > 0 && rate_value[0][0])) begin
+      return rate_value[n];
+    end
+    return 0;
+  endfunction
+
+  function automatic logic [31:0] rate_config(int index, int n);
+    logic [31:0] low;
+    logic [31:0] high;
+    low = scoreboard.info[INFO_CONFIG + 8 * index + 6];
+    high = scoreboard.info[INFO_CONFIG + 8 * index + 7];
+    case (n)
+      0: return 32'(low[24]);
+      1: return 32'(low[11:0]);
+      2: return 32'(low[23:12]);
+      3: return 32'(high[11:0]);
+      default: return 32'(high[23:12]);
+    endcase
   endfunction
 
   // ports held while their logic is in reset
@@ -349,7 +397,7 @@
 
   // watchdog
   always @(posedge clk) begin
-    if (cycle == WATCHDOG_CYCLES) begin
+    if (cycle - part_start == WATCHDOG_CYCLES) begin
       fail("watchdog: the run did not finish");
       finish_run();
     end
@@ -377,6 +425,11 @@
         decide_config_changed(effect, 20);
       end
     end
+    n = rate_index(address);
+    if (n >= 0) begin
+      rate_value[n] = data & rate_mask(n);
+      decide_config_changed(effect, 20);
+    end
   endtask
 
   task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
@@ -403,12 +456,23 @@
     for (int n = 0; n < 6; n++) begin
       expect_read(AVG + 12'(4 * n), config_value[n], what);
     end
+    if (rate_case) begin
+      for (int n = 0; n < REGISTERS_RATE; n++) begin
+        expect_read(RATE_CTRL + 12'(4 * n), rate_read_value(RATE_CTRL + 12'(4 * n)), what);
+      end
+    end
   endtask
 
+  // rate block, the enable last
   task automatic program_config(input int index);
     for (int n = 0; n < 6; n++) begin
       reg_write(AVG + 12'(4 * n), scoreboard.info[INFO_CONFIG + 8 * index + n], OKAY);
     end
+    if (rate_case) begin
+      for (int n = REGISTERS_RATE - 1; n >= 0; n--) begin
+        reg_write(RATE_CTRL + 12'(4 * n), rate_config(index, n), OKAY);
+      end
+    end
     check_config("configuration");
   endtask
 
@@ -416,6 +480,9 @@
     for (int n = 0; n < 6; n++) begin
       config_value[n] = config_default(n);
     end
+    for (int n = 0; n < REGISTERS_RATE; n++) begin
+      rate_value[n] = '0;
+    end
     decide_config_changed(start, lag);
   endtask
 
@@ -570,6 +637,14 @@
     reg_write(HYST, random(32'h100), OKAY);
   endtask
 
+  // the enable set with random losses before a reset, so that the reset's effect on them shows
+  task automatic scramble_rate();
+    for (int n = REGISTERS_RATE - 1; n > 0; n--) begin
+      reg_write(RATE_CTRL + 12'(4 * n), random(32'h180), OKAY);
+    end
+    reg_write(RATE_CTRL, 32'h1, OKAY);
+  endtask
+
   task automatic core_reset_event(input int param, input bit both);
     int length;
     int offset;
@@ -584,9 +659,12 @@
     align = (param >> 10) & 1;
     phase = (param >> 11) & 7;
     release_order = (param >> 14) & 3;
-    if (test == "reset_min") begin
+    if (test == "reset_min" || test == "rate_reset_min") begin
       scramble_config();
     end
+    if (test == "rate_reset" || test == "rate_reset_min") begin
+      scramble_rate();
+    end
 
     start_transfers(phase, !both);
     reset_point(align, offset);
@@ -661,9 +739,12 @@
     offset = (param >> 8) & 3;
     align = (param >> 10) & 1;
     phase = (param >> 11) & 7;
-    if (test == "reset_min") begin
+    if (test == "reset_min" || test == "rate_reset_min") begin
       scramble_config();
     end
+    if (test == "rate_reset" || test == "rate_reset_min") begin
+      scramble_rate();
+    end
     start_transfers(phase, 1'b0);
     reset_point(align, offset);
     axi_assert(2 * length + 24);
@@ -946,13 +1027,17 @@
     reg_write(STATUS, 32'hFFFFFFFF, OKAY);
     expect_read(STATUS, 32'h8, "write to STATUS");
 
-    // reserved block: reads 0, writes ignored, OKAY
+    // rate block with the enable left at 0: reads 0, OKAY
     for (int word = 0; word < 64; word++) begin
-      address = 12'h100 + 12'(4 * word);
-      reg_write(address, random(0), OKAY);
-      expect_read(address, 0, "reserved block");
+      address = RATE_CTRL + 12'(4 * word);
+      value = random(0);
+      if (address == RATE_CTRL) begin
+        value[0] = 1'b0;
+      end
+      reg_write(address, value, OKAY);
+      expect_read(address, 0, "rate block, enable 0");
     end
-    expect_read(12'h102, 0, "reserved block, unaligned");
+    expect_read(12'h102, 0, "rate block, unaligned");
 
     // unmapped addresses: SLVERR, read 0, writes ignored
     for (int trial = 0; trial < 40; trial++) begin
@@ -972,6 +1057,148 @@
     expect_read(ID, ID_VALUE, "after the register map");
   endtask
 
+  task automatic check_rate_block(input string what);
+    for (int word = 0; word < 64; word++) begin
+      expect_read(RATE_CTRL + 12'(4 * word), rate_read_value(RATE_CTRL + 12'(4 * word)), what);
+    end
+  endtask
+
+  // every address of the rate block with the enable at 0 and at 1
+  task automatic rate_register_tests();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit ok;
+    longint effect;
+    longint accepted;
+    logic [11:0] address;
+    logic [31:0] value;
+
+    for (int enable = 0; enable < 2; enable++) begin
+      reg_write(RATE_CTRL, 32'(enable), OKAY);
+
+      // whole words, each read back at once and all again at the end
+      for (int word = 0; word < 64; word++) begin
+        address = RATE_CTRL + 12'(4 * word);
+        value = random(0);
+        if (word == 0) begin
+          value[0] = enable[0];
+        end
+        reg_write(address, value, OKAY);
+        expect_read(address, rate_read_value(address), $sformatf("rate block, enable %0d", enable));
+      end
+      check_rate_block($sformatf("rate block after writes, enable %0d", enable));
+
+      // single byte strobes and no strobe
+      for (int n = 0; n < REGISTERS_RATE; n++) begin
+        address = RATE_CTRL + 12'(4 * n);
+        for (int lane = 0; lane < 5; lane++) begin
+          logic [31:0] bytes;
+          value = random(0);
+          if (n == 0) begin
+            value[0] = enable[0];
+          end
+          bytes = lane < 4 ? 32'hFF << (8 * lane) : 32'h0;
+          axi.write(address, value, lane < 4 ? 4'(1 << lane) : 4'h0, random(3), random(3), random(3), response, ok,
+                    effect);
+          if (!ok || response != OKAY) begin
+            fail($sformatf("strobed write to 0x%03h failed", address));
+          end
+          rate_value[n] = ((rate_value[n] & ~bytes) | (value & bytes)) & rate_mask(n);
+          decide_config_changed(effect, 20);
+          expect_read(address, rate_read_value(address), $sformatf("rate write with strobe lane %0d", lane));
+        end
+      end
+
+      // unaligned addresses: OKAY, read 0, the registers keep their values
+      for (int trial = 0; trial < 24; trial++) begin
+        if (trial < 15) begin
+          address = RATE_CTRL + 12'(4 * (trial / 3)) + 12'(1 + trial % 3);
+        end else begin
+          address = RATE_CTRL + 12'(4 * random(63)) + 12'(1 + random(3));
+        end
+        reg_write(address, 32'hFFFFFFFF ^ 32'(random(2)), OKAY);
+        expect_read(address, 0, "rate block, unaligned");
+      end
+      check_rate_block("rate block after unaligned writes");
+
+      // address and data in either order, late response ready
+      for (int order = 0; order < 9; order++) begin
+        int n;
+        n = 1 + order % 4;
+        address = RATE_CTRL + 12'(4 * n);
+        value = random(0);
+        axi.write(address, value, 4'hF, order % 3 == 1 ? 1 + order / 3 : 0, order % 3 == 2 ? 1 + order / 3 : 0,
+                  order / 3, response, ok, effect);
+        if (!ok || response != OKAY) begin
+          fail($sformatf("write to 0x%03h in order %0d failed", address, order));
+        end
+        rate_value[n] = value & rate_mask(n);
+        decide_config_changed(effect, 20);
+        axi.read(address, random(3), random(4), data, response, ok, accepted);
+        if (!ok || response != OKAY || data != rate_read_value(address)) begin
+          fail($sformatf("0x%03h reads 0x%08h after a write in order %0d", address, data, order));
+        end
+      end
+
+      // a read in the cycle of a write returns the old value
+      for (int trial = 0; trial < 10; trial++) begin
+        logic [31:0] old_value;
+        logic [31:0] read_data;
+        logic [1:0] read_response;
+        bit read_ok;
+        longint write_edge;
+        longint read_edge;
+        int n;
+        n = trial % REGISTERS_RATE;
+        address = RATE_CTRL + 12'(4 * n);
+        old_value = rate_read_value(address);
+        value = random(0);
+        if (n == 0) begin
+          value[0] = trial >= 5 ? enable[0] : ~rate_value[0][0];
+        end
+        fork
+          axi.write(address, value, 4'hF, 0, trial >= 5 ? 1 : 0, 0, response, ok, write_edge);
+          axi.read(address, trial >= 5 ? 1 : 0, 0, read_data, read_response, read_ok, read_edge);
+        join
+        rate_value[n] = value & rate_mask(n);
+        decide_config_changed(write_edge, 20);
+        if (!ok || !read_ok || read_response != OKAY || response != OKAY) begin
+          fail($sformatf("simultaneous access to 0x%03h failed", address));
+        end else if (read_edge <= write_edge && read_data != old_value) begin
+          fail($sformatf("read of 0x%03h accepted with the write gave 0x%08h, expected the old 0x%08h",
+                         address, read_data, old_value));
+        end else if (read_edge > write_edge && read_data != rate_read_value(address)) begin
+          fail($sformatf("read of 0x%03h after the write gave 0x%08h, expected 0x%08h",
+                         address, read_data, rate_read_value(address)));
+        end
+      end
+      reg_write(RATE_CTRL, 32'(enable), OKAY);
+    end
+
+    // losses staged while the enable is 0 read back once it is 1, and hide again when it is cleared
+    reg_write(RATE_CTRL, 32'h0, OKAY);
+    for (int n = 1; n < REGISTERS_RATE; n++) begin
+      reg_write(RATE_CTRL + 12'(4 * n), 32'h00000FFF ^ 32'(n << 4), OKAY);
+    end
+    check_rate_block("losses staged");
+    reg_write(RATE_CTRL, 32'hFFFFFFFF, OKAY);
+    check_rate_block("staged losses enabled");
+    reg_write(RATE_CTRL, 32'hFFFFFFFE, OKAY);
+    check_rate_block("enable cleared");
+
+    // the base registers and the map outside the block are untouched
+    check_config("after the rate block");
+    expect_read(ID, ID_VALUE, "after the rate block");
+    reg_read(12'h200, data, response);
+    if (response != SLVERR || data != 0) begin
+      fail($sformatf("0x200 after the rate block reads 0x%08h with response %0d", data, response));
+    end
+    reg_read(12'h0FC, data, response);
+    if (response != SLVERR || data != 0) begin
+      fail($sformatf("0x0FC after the rate block reads 0x%08h with response %0d", data, response));
+    end
+  endtask
+
   // the run
 
   task automatic handle_event(input int code, input int param);
@@ -998,15 +1225,18 @@
       end
       EV_IDLE: repeat (param) @(posedge clk);
       EV_STALL: stall_event(param);
+      EV_RATE_WRITE: begin
+        est.event_offer = 1'b1;
+        reg_write(RATE_CTRL + 12'(4 * (param & 7)), 32'(param >> 3), OKAY);
+      end
       default: fail($sformatf("unknown stimulus event %0d", code));
     endcase
   endtask
 
-  task automatic finish_run();
-    int total;
-    total = errors + axi.errors + est.errors + monitor.errors + scoreboard.errors;
+  function automatic void part_summary();
     $display("run %s seed %0d: %0d cycles, %0d beats, %0d decisions, %0d register polls, longest dec_ready stall %0d cycles",
-             test, seed, cycle, scoreboard.beats_accepted, scoreboard.decisions, polls, monitor.longest_stall);
+             test, seed, cycle - part_start, scoreboard.beats_accepted, scoreboard.decisions, polls,
+             monitor.longest_stall);
     if (scoreboard.repeats > 0) begin
       $display("decisions repeating an average already decided: %0d", scoreboard.repeats);
     end
@@ -1018,6 +1248,12 @@
       $display("largest SINR deviation from the input power: %0d of %0d allowed", scoreboard.worst_deviation,
                scoreboard.tolerance);
     end
+  endfunction
+
+  task automatic finish_run();
+    int total;
+    total = errors + axi.errors + est.errors + monitor.errors + scoreboard.errors;
+    part_summary();
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1026,12 +1262,31 @@
     $finish;
   endtask
 
-  initial begin
+  task automatic run_part(input string name, input bit first);
     string stem;
-    if (!$value$plusargs("test=%s", test)) begin
-      test = "workload";
+    test = name;
+    rate_case = name.substr(0, 4) == "rate_";
+
+    // a following case starts from a reset of both domains, as at power-on
+    if (!first) begin
+      @(negedge clk);
+      core_assert();
+      axi_assert(0);
+      scoreboard.clear();
+      est.restart();
+      monitor.hold = 1'b0;
+      monitor.longest_stall = 0;
+      checkpoint = 0;
+      set_base = '0;
+      drop_base = '0;
+      polls = 0;
+      part_start = cycle;
     end
-    stem = {"tests/cases/bench_", test};
+
+    if (rate_case) begin
+      scoreboard.decide_window = scoreboard.RATE_WINDOW;
+    end
+    stem = rate_case ? {"tests/cases/", test} : {"tests/cases/bench_", test};
     scoreboard.load({stem, "_folds.hex"}, {stem, "_info.hex"});
     est.load({stem, "_stream.hex"}, int'(scoreboard.info[1]));
     if (scoreboard.errors != 0 || est.errors != 0) begin
@@ -1041,7 +1296,7 @@
     // estimator and decision policies
     case (test)
       // a set every 65 cycles keeps every subband updated between its reads at any lane count
-      "workload": begin
+      "workload", "rate_workload": begin
         est.gap_mode = 3;
         est.set_gap = 40;
         monitor.mode = 0;
@@ -1050,6 +1305,13 @@
         est.gap_mode = 2;
         monitor.mode = 2;
       end
+      // a set every 245 cycles gives every set of the table case its own decision
+      "rate_table": begin
+        est.gap_mode = 3;
+        est.set_gap = 240;
+        monitor.mode = 1;
+        scoreboard.strict = 1'b1;
+      end
       default: begin
         est.gap_mode = 1;
         monitor.mode = 1;
@@ -1057,14 +1319,18 @@
     endcase
 
     // power-on reset, both domains
-    #(1.0);
-    rst_n = 1'b0;
-    s_axi_aresetn = 1'b0;
-    // from a random start an asynchronous clear acts only at the first edge of its clock
-    repeat (6) @(posedge clk);
-    checks_armed = 1'b1;
-    axi.checks_enabled = 1;
-    repeat (6) @(posedge clk);
+    if (first) begin
+      #(1.0);
+      rst_n = 1'b0;
+      s_axi_aresetn = 1'b0;
+      // from a random start an asynchronous clear acts only at the first edge of its clock
+      repeat (6) @(posedge clk);
+      checks_armed = 1'b1;
+      axi.checks_enabled = 1;
+      repeat (6) @(posedge clk);
+    end else begin
+      repeat (12) @(posedge clk);
+    end
     release_point();
     rst_n = 1'b1;
     s_axi_aresetn = 1'b1;
@@ -1085,8 +1351,14 @@
     if (test == "axi_regs") begin
       register_tests();
     end
+    if (test == "rate_regs") begin
+      rate_register_tests();
+    end
     program_config(0);
 
+    if (test == "rate_workload") begin
+      $display("FIGURE rate_start_ns %0d", longint'($realtime));
+    end
     polling(test != "axi_regs");
     fork
       est.run();
@@ -1104,7 +1376,7 @@
     polling(1'b0);
     quiesce();
 
-    if (test == "workload") begin
+    if (test == "workload" || test == "rate_workload") begin
       if (scoreboard.intervals == 0) begin
         fail("no steady-state interval between decisions of one subband");
       end else begin
@@ -1116,6 +1388,19 @@
     if (test == "backpressure" && monitor.longest_stall < 2000) begin
       fail($sformatf("longest dec_ready stall only %0d cycles", monitor.longest_stall));
     end
+  endtask
+
+  // a rate case may follow the base case in the same run (+rate=NAME runs tests/cases/rate_NAME_*)
+  initial begin
+    string part;
+    if (!$value$plusargs("test=%s", part)) begin
+      part = "workload";
+    end
+    run_part(part, 1'b1);
+    if ($value$plusargs("rate=%s", part)) begin
+      part_summary();
+      run_part({"rate_", part}, 1'b0);
+    end
     finish_run();
   end
 
