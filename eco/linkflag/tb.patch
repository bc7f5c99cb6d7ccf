diff -rN -U1 a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -52,2 +52,3 @@
       "tb/msel_scoreboard.sv",
+      "tb/msel_link_flag.sv",
       "tb/msel_tb.sv"
diff -rN -U1 a/tb/msel_link_flag.sv b/tb/msel_link_flag.sv
--- a/tb/msel_link_flag.sv
+++ b/tb/msel_link_flag.sv
@@ -0,0 +1,223 @@
+`timescale 1ns/1ps
+
+module msel_link_flag (
+  input  logic        clk,
+  input  logic        axi_phase,
+  input  longint      cycle,
+  input  logic        rst_n,
+  input  logic        aresetn,
+  input  logic        dec_valid,
+  input  logic        dec_ready,
+  input  logic [1:0]  dec_link_mode,
+  input  logic        bist_done,
+  input  logic        arvalid,
+  input  logic        arready,
+  input  logic [11:0] araddr,
+  input  logic        rvalid,
+  input  logic        rready,
+  input  logic [31:0] rdata
+);
+
+  localparam logic [11:0] STATUS = 12'h004;
+
+  int errors;
+  string test;
+
+  // the model's step, by {srst_n, status_read, changed, seen, link mode}: {read bit, changed, seen}
+  logic [3:0] step_table [128];
+
+  // link mode and core reset as the register side sees them before each axi_clk edge, from the ports
+  logic [1:0] link;
+  logic [1:0] rst_history;
+  logic       srst_last;
+  logic       valid_last;
+  logic       ready_last;
+  logic       done_last;
+  logic       axi_reset_last;
+
+  logic [1:0] seen;
+  logic       changed;
+
+  bit   read_waiting;
+  logic read_expected;
+  bit   axi_reset_set;
+  bit   offer_changed;
+
+  // an AXI reset that starts with the flag clear and sees the link mode change
+  bit   axi_reset_clear;
+  bit   axi_reset_change_due;
+  int   changes_at_reset;
+  int   changes_at_release;
+
+  // situations met
+  int reads;
+  int reads_set;
+  int reads_at_change;
+  int reads_held;
+  int changes;
+  int resets_cleared;
+  int axi_resets_kept;
+  int axi_reset_changes;
+  int axi_reset_change_reads;
+  int memory_test_sets;
+
+  initial begin
+    errors = 0;
+    if (!$value$plusargs("test=%s", test)) begin
+      test = "workload";
+    end
+    for (int n = 0; n < 128; n++) begin
+      step_table[n] = 4'hF;
+    end
+    $readmemh("tests/cases/link_flag_table.hex", step_table);
+    link = 2'd0;
+    rst_history = 2'b00;
+    srst_last = 1'b0;
+    valid_last = 1'b0;
+    ready_last = 1'b0;
+    done_last = 1'b0;
+    axi_reset_last = 1'b1;
+    seen = 2'd0;
+    changed = 1'b0;
+    read_waiting = 1'b0;
+    read_expected = 1'b0;
+    axi_reset_set = 1'b0;
+    offer_changed = 1'b0;
+    axi_reset_clear = 1'b0;
+    axi_reset_change_due = 1'b0;
+    changes_at_reset = 0;
+    changes_at_release = 0;
+    reads = 0;
+    reads_set = 0;
+    reads_at_change = 0;
+    reads_held = 0;
+    changes = 0;
+    resets_cleared = 0;
+    axi_resets_kept = 0;
+    axi_reset_changes = 0;
+    axi_reset_change_reads = 0;
+    memory_test_sets = 0;
+  end
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors <= 20) begin
+      $display("BENCH FAIL: flag: %s (cycle %0d)", message, cycle);
+    end
+  endfunction
+
+  // STATUS[20] that a read accepted at the next axi_clk edge returns, with no change before it
+  function automatic logic [31:0] status_bit();
+    return 32'(rst_history[1] && (changed || link != seen)) << 20;
+  endfunction
+
+  always @(posedge clk) begin
+    logic [1:0] link_before;
+    logic       srst;
+    logic       status_read;
+    logic [3:0] step;
+
+    // the link mode takes a committed decision's, and returns to 0 at a core reset or a memory test end
+    link_before = link;
+    if (valid_last && ready_last) begin
+      offer_changed = 1'b0;
+    end
+    if (!srst_last || (bist_done && !done_last)) begin
+      link = 2'd0;
+      offer_changed = 1'b0;
+    end else if (dec_valid && (!valid_last || ready_last)) begin
+      link = dec_link_mode;
+      offer_changed = link != link_before;
+    end
+    if (srst_last && link != link_before) begin
+      changes++;
+      memory_test_sets += int'(bist_done && !done_last);
+      axi_reset_changes += int'(!aresetn);
+    end
+
+    // srst_n is rst_n of two edges before
+    srst = rst_history[1];
+    if (axi_phase) begin
+      if (rvalid && rready && read_waiting) begin
+        read_waiting = 1'b0;
+        if (rdata[20] !== read_expected) begin
+          fail($sformatf("STATUS[20] reads %0d, the model gives %0d", rdata[20], read_expected));
+        end
+        if (rdata[31:21] != 0 || rdata[19:18] != 0) begin
+          fail($sformatf("STATUS reads 0x%08h, with a reserved bit set", rdata));
+        end
+      end
+      resets_cleared += int'(!srst && changed && aresetn);
+      if (!aresetn && !axi_reset_last) begin
+        axi_reset_set = srst && rst_n && (changed || link != seen);
+        axi_reset_clear = srst && rst_n && !changed && link == seen;
+        changes_at_reset = axi_reset_changes;
+      end
+      if (aresetn && axi_reset_last) begin
+        axi_reset_change_due = axi_reset_clear && axi_reset_changes > changes_at_reset;
+        changes_at_release = changes;
+      end
+      status_read = arvalid && arready && araddr == STATUS;
+      step = step_table[{srst, status_read, changed, seen, link}];
+      if (status_read) begin
+        read_waiting = 1'b1;
+        read_expected = step[3];
+        reads++;
+        reads_set += int'(step[3]);
+        reads_at_change += int'(srst && link != seen);
+        reads_held += int'(step[3] && offer_changed && dec_valid && !dec_ready);
+        axi_resets_kept += int'(axi_reset_set && step[3]);
+        axi_reset_change_reads += int'(axi_reset_change_due && changes == changes_at_release && step[3]);
+        axi_reset_set = 1'b0;
+        axi_reset_change_due = 1'b0;
+      end else if (arvalid && arready) begin
+        read_waiting = 1'b0;
+      end
+      changed = step[2];
+      seen = step[1:0];
+      axi_reset_last = !aresetn;
+    end
+    if (!aresetn) begin
+      read_waiting = 1'b0;
+    end
+
+    rst_history = {rst_history[0], rst_n};
+    srst_last = srst;
+    valid_last = dec_valid;
+    ready_last = dec_ready;
+    done_last = bist_done;
+  end
+
+  // each run must meet the situations its stimulus is there for
+  function automatic void require(string what, int count, int least);
+    if (count < least) begin
+      fail($sformatf("%s: %0d, at least %0d expected", what, count, least));
+    end
+  endfunction
+
+  function automatic void finish();
+    $display("link mode changed: %0d STATUS reads against the model, %0d read 1, %0d in the cycle of a change, %0d with a decision held; %0d link mode changes, %0d by a memory test end, %0d in an AXI reset; %0d core resets cleared the flag, %0d AXI resets kept it, %0d AXI resets set it",
+             reads, reads_set, reads_at_change, reads_held, changes, memory_test_sets, axi_reset_changes,
+             resets_cleared, axi_resets_kept, axi_reset_change_reads);
+    if (step_table[7'h41] !== 4'hD || step_table[7'h00] !== 4'h0) begin
+      fail("the step table tests/cases/link_flag_table.hex was not read");
+    end
+    require("STATUS reads", reads, 1);
+    case (test)
+      "random_start": begin
+        require("STATUS reads in the cycle of a change", reads_at_change, 3);
+        require("STATUS reads of a change by a decision held", reads_held, 5);
+      end
+      "reset_min": begin
+        require("core resets alone that cleared the flag", resets_cleared, 3);
+        require("AXI resets alone that kept the flag", axi_resets_kept, 2);
+      end
+      "reset_core": require("core resets alone that cleared the flag", resets_cleared, 1);
+      "reset_axi": require("AXI resets that started with the flag clear and set it by a link mode change",
+                           axi_reset_change_reads, 1);
+      "memory_test": require("memory test ends that changed the link mode", memory_test_sets, 1);
+      default: ;
+    endcase
+  endfunction
+
+endmodule
diff -rN -U1 a/tb/msel_tb.sv b/tb/msel_tb.sv
--- a/tb/msel_tb.sv
+++ b/tb/msel_tb.sv
@@ -27,3 +27,3 @@
   localparam logic [1:0] SLVERR = 2'd2;
-  localparam logic [31:0] ID_VALUE = 32'h4D530100;
+  localparam logic [31:0] ID_VALUE = 32'h4D530101;
 
@@ -198,2 +198,20 @@
 
+  msel_link_flag flag (
+    .clk           (clk),
+    .axi_phase     (axi_phase),
+    .cycle         (cycle),
+    .rst_n         (rst_n),
+    .aresetn       (s_axi_aresetn),
+    .dec_valid     (dec_valid),
+    .dec_ready     (dec_ready),
+    .dec_link_mode (dec_link_mode),
+    .bist_done     (bist_done),
+    .arvalid       (arvalid),
+    .arready       (arready),
+    .araddr        (araddr),
+    .rvalid        (rvalid),
+    .rready        (rready),
+    .rdata         (rdata)
+  );
+
   msel_scoreboard scoreboard (
@@ -224,2 +242,3 @@
   bit poll_busy;
+  bit quiescing;
   int polls;
@@ -235,2 +254,3 @@
     poll_busy = 1'b0;
+    quiescing = 1'b0;
     polls = 0;
@@ -579,2 +599,4 @@
     bit keep_reads;
+    longint limit;
+    logic [31:0] expected;
     logic [31:0] data;
@@ -590,2 +612,7 @@
 
+    // a core reset alone waits a while for a link mode change to set the flag, which the reset must clear
+    limit = cycle + 3000;
+    while (!both && flag.status_bit() == 0 && cycle < limit) begin
+      @(posedge clk);
+    end
     start_transfers(phase, !both);
@@ -608,2 +635,3 @@
       expect_read(AVG, config_value[0], "core reset");
+      reg_read(STATUS, data, response);
     end
@@ -642,4 +670,5 @@
     // already have opened a set, so the hunting bit is not compared
+    expected = flag.status_bit();
     reg_read(STATUS, data, response);
-    if (response != OKAY || (data & 32'hFFFFFFF7) != 0) begin
+    if (response != OKAY || (data & 32'hFFFFFFF7) != expected) begin
       fail($sformatf("STATUS 0x%08h (%0d) after core reset", data, response));
@@ -659,2 +688,7 @@
     int phase;
+    longint limit;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit change_in_reset;
+    int changes;
     length = param & 8'hFF;
@@ -666,2 +700,13 @@
     end
+    // in traffic, a link mode change is given some time to set the flag, which the reset must keep. In
+    // reset_axi the flag is cleared by a read instead, and the reset is held while the core decides until the
+    // link mode has changed, so that the first STATUS read after it can only read 1 from that change.
+    change_in_reset = test == "reset_axi" && !idle;
+    limit = cycle + 3000;
+    while (!idle && !change_in_reset && flag.status_bit() == 0 && cycle < limit) begin
+      @(posedge clk);
+    end
+    if (change_in_reset) begin
+      reg_read(STATUS, data, response);
+    end
     start_transfers(phase, 1'b0);
@@ -669,3 +714,11 @@
     axi_assert(2 * length + 24);
+    changes = flag.axi_reset_changes;
     wait_axi_edges(length);
+    limit = cycle + 30000;
+    while (change_in_reset && flag.axi_reset_changes == changes && cycle < limit) begin
+      @(posedge clk);
+    end
+    if (change_in_reset) begin
+      wait_axi_edges(4);
+    end
     release_point();
@@ -674,2 +727,3 @@
     expect_read(ID, ID_VALUE, "after AXI reset");
+    reg_read(STATUS, data, response);
     finish_transfers(1'b1);
@@ -682,2 +736,3 @@
     longint limit;
+    logic [31:0] expected;
     logic [31:0] data;
@@ -699,2 +754,4 @@
 
+    // the flag cleared before the start, which must not set it
+    reg_read(STATUS, data, response);
     @(negedge clk);
@@ -742,4 +799,5 @@
     reg_read(DROP_COUNT, drop_base, response);
+    expected = flag.status_bit() | 32'h2;
     reg_read(STATUS, data, response);
-    if ((data & 32'hFFFFFFF7) != 32'h2) begin
+    if ((data & 32'hFFFFFFF7) != expected) begin
       fail($sformatf("STATUS 0x%08h after memory test, expected done with no decided subband", data));
@@ -769,2 +827,3 @@
     start = cycle;
+    quiescing = 1'b1;
     forever begin
@@ -784,2 +843,3 @@
     end
+    quiescing = 1'b0;
     void'(scoreboard.settle());
@@ -804,3 +864,3 @@
     expected = 32'(scoreboard.link_of()) << 16 | 32'(scoreboard.decided_count()) << 8
-               | scoreboard.info[word + 2] << 3 | 32'(bist_done_expected) << 1;
+               | scoreboard.info[word + 2] << 3 | 32'(bist_done_expected) << 1 | flag.status_bit();
     expect_read(STATUS, expected, $sformatf("quiet point %0d", checkpoint));
@@ -853,2 +913,48 @@
 
+  // each decision held for a STATUS read, then taken at a clk edge between two axi_clk edges while the next
+  // one waits to commit at that edge, and STATUS read at the next axi_clk edge and once more
+  localparam int FLAG_HOLD_CYCLES = 400;
+
+  task automatic change_reads();
+    logic [31:0] data;
+    logic [1:0] response;
+    longint limit;
+    int saved;
+    forever begin
+      repeat (50 + random(100)) @(posedge clk);
+      if (!(poll_enable || quiescing) || poll_busy) begin
+        continue;
+      end
+      poll_busy = 1'b1;
+      monitor.hold = 1'b1;
+      limit = cycle + 4000;
+      while (!dec_valid && cycle < limit) begin
+        @(posedge clk);
+      end
+      if (dec_valid) begin
+        repeat (FLAG_HOLD_CYCLES) @(posedge clk);
+        reg_read(STATUS, data, response);
+        do begin
+          @(posedge clk);
+        end while (!axi_phase);
+        #(period_ns / 4.0);
+        saved = monitor.mode;
+        monitor.mode = 0;
+        monitor.hold = 1'b0;
+        fork
+          reg_read(STATUS, data, response);
+          begin
+            @(posedge clk);
+            #(period_ns / 4.0);
+            monitor.hold = 1'b1;
+            monitor.mode = saved;
+          end
+        join
+        reg_read(STATUS, data, response);
+      end
+      monitor.hold = 1'b0;
+      poll_busy = 1'b0;
+    end
+  endtask
+
   // register map, strobes, channel order, reserved and unmapped addresses
@@ -946,3 +1052,3 @@
     reg_write(STATUS, 32'hFFFFFFFF, OKAY);
-    expect_read(STATUS, 32'h8, "write to STATUS");
+    expect_read(STATUS, 32'h8 | flag.status_bit(), "write to STATUS");
 
@@ -1007 +1113,2 @@
-    total = errors + axi.errors + est.errors + monitor.errors + scoreboard.errors;
+    flag.finish();
+    total = errors + axi.errors + est.errors + monitor.errors + scoreboard.errors + flag.errors;
@@ -1074,3 +1181,3 @@
     expect_read(ID, ID_VALUE, "reset value");
-    expect_read(STATUS, 32'h8, "reset value");
+    expect_read(STATUS, 32'h8 | flag.status_bit(), "reset value");
     check_config("reset value");
@@ -1093,2 +1200,7 @@
     join_none
+    if (test == "random_start") begin
+      fork
+        change_reads();
+      join_none
+    end
     while (!est.done) begin
